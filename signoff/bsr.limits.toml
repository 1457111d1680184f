kind = "block"
kit = "asap7"
cells = 100000

# static IR per rail
[limits]
ir_drop_pct = 3.0

# M1 to M7 for signals, power up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power at 1062.5 MHz
[power.macro_mw]
fakeram7_64x256 = 1.5
fakeram_256x128 = 1.5
fakeram_256x64 = 1.5
fakeregfile_64x64 = 2.0

# CLOCKS

# divided and muxed clocks first
[[timing.clock]]
name = ["clk_cfg", "clk_cfg_out"]
modes = ["func_a"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = ["clk_cfg", "clk_cfg_out"]
modes = ["func_b"]
period_ns = 4.0691
uncertainty_ns = [0.008, 0.1221]

[[timing.clock]]
name = ["clk_core", "clk_core_out"]
modes = ["func_a"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_core", "clk_core_out"]
modes = ["func_b"]
period_ns = 2.0346
uncertainty_ns = [0.008, 0.0611]

# clock pins
[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b", "shift"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b", "shift"]
period_ns = 2.0346
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = ["clk_fe"]
modes = ["func_a", "func_b", "shift"]
period_ns = 8.1381
uncertainty_ns = [0.008, 0.2442]

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# PORTS

# front-end ingress on clk_fe
[[timing.port]]
name = ["fe0_*", "fe1_*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 3.3]

# FFT, channel estimator and slot timer on clk_core
[[timing.port]]
name = ["fft_*", "ce_*", "sym_strobe"]
modes = ["func_a", "func_b"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = ["axi_*"]
modes = ["func_a", "func_b"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# scan ports in every mode, other ports in shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS

# throughput at the full func_a rate
[[goal]]
figure = "bench_samples_per_kcycle"
min = 925.0

[[goal]]
figure = "bench_lost_samples"
max = 0.0

# outline fixed at RTL freeze: 52% starting utilization of the frozen RTL's
# synthesized cells and the macros, 1.6:1 (die)
[[goal]]
figure = "die_area_um2"
max = 29871.0
