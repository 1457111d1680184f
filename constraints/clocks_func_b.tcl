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
# The main PLL is off in this mode: the clk_a gate of the mux is held off and
# clk_core is clk_b.
set_case_analysis 0 [get_pins $gate_a/ENA]

# CORE AND CONFIG CLOCKS
create_generated_clock -name clk_core -source [get_ports clk_b] -master_clock clk_b -divide_by 1 [get_pins $core_mux/Y]
create_generated_clock -name clk_cfg -source [get_pins $core_mux/Y] -master_clock clk_core -divide_by 2 [get_pins $cfg_cell/Y]
create_generated_clock -name clk_core_out -source [get_pins $core_mux/Y] -master_clock clk_core -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name clk_cfg_out -source [get_pins $cfg_cell/Y] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]

# FRONT-END ROOT
# The front-end registers hang below the test mux. A clock of their own at
# the mux output keeps the other mux input off them, as at the core root.
create_generated_clock -name clk_fe_root -source [get_ports clk_fe] -master_clock clk_fe -divide_by 1 [get_pins $fe_mux/Y]

# UNCERTAINTY
foreach {clock setup} {clk_a 28.3 clk_b 61.1 clk_fe 244.2 clk_fe_root 244.2 scan_clk 150.0 clk_core 61.1 clk_cfg 122.1 clk_core_out 61.1 clk_cfg_out 122.1} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# PORT BUDGETS
set core_period 2034.5
set budget(fe) {clk_fe_root 3300.0}
set budget(core) [list clk_core [expr {0.45 * 2034.5}]]
set budget(cfg) [list clk_cfg [expr {0.55 * 4069.0}]]
set budget(scan) [list scan_clk [expr {0.40 * 5000.0}]]
