# SCAN PATHS IN THE FUNCTIONAL MODES
# The kit's scan flops time SI whatever SE holds, and the chains link flops of
# different clocks. SE is held low in these modes, so the SI checks are
# disabled here and are timed in shift only.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# scan_out is sampled only in shift. Here it is driven by the last flop of a
# chain on its functional clock, so it is bounded like an asynchronous output
# by one scan_clk period, less the port budget.
set_max_delay 5000.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Its hold check against scan_clk has no meaning while scan_clk is unused.
set_false_path -hold -to [get_ports {scan_out[*]}]
