# PIN CLOCKS
create_clock -name clk_a -period 941.18 [get_ports clk_a]
create_clock -name clk_b -period 2034.5 [get_ports clk_b]
create_clock -name clk_fe -period 8138.0 [get_ports clk_fe]
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]

# MODE SELECTION
# Functional mode: the test clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The clk_b gate of the glitch-free mux is held off, so clk_core is clk_a. The
# clk_a gate is left free because OpenSTA passes no edge through an ICG whose
# enable is held at 1.
set_case_analysis 0 [get_pins $gate_b/ENA]

# CORE AND CONFIG CLOCKS
create_generated_clock -name clk_core -source [get_ports clk_a] -master_clock clk_a -divide_by 1 [get_pins $core_mux/Y]
create_generated_clock -name clk_cfg -source [get_pins $core_mux/Y] -master_clock clk_core -divide_by 2 [get_pins $cfg_cell/Y]
create_generated_clock -name clk_core_out -source [get_pins $core_mux/Y] -master_clock clk_core -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name clk_cfg_out -source [get_pins $cfg_cell/Y] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]

# FRONT-END ROOT
# The front-end registers hang below the test mux. A clock of their own at
# the mux output keeps the other mux input off them, as at the core root.
create_generated_clock -name clk_fe_root -source [get_ports clk_fe] -master_clock clk_fe -divide_by 1 [get_pins $fe_mux/Y]

# UNCERTAINTY
foreach {clock setup} {clk_a 28.3 clk_b 61.1 clk_fe 244.2 clk_fe_root 244.2 scan_clk 150.0 clk_core 28.3 clk_cfg 56.5 clk_core_out 28.3 clk_cfg_out 56.5} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# PORT BUDGETS
set core_period 941.18
set budget(fe) {clk_fe_root 3300.0}
set budget(core) [list clk_core [expr {0.45 * 941.18}]]
set budget(cfg) [list clk_cfg [expr {0.55 * 1882.36}]]
set budget(scan) [list scan_clk [expr {0.40 * 5000.0}]]
