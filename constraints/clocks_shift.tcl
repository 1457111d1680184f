# PIN CLOCKS
create_clock -name clk_a -period 941.18 [get_ports clk_a]
create_clock -name clk_b -period 2034.5 [get_ports clk_b]
create_clock -name clk_fe -period 8138.0 [get_ports clk_fe]
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]

# MODE SELECTION
# Test mode: scan_clk drives the core, config and front-end roots.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Both source gates of the mux are held off, so only scan_clk reaches the
# core, config and front-end roots.
set_case_analysis 0 [get_pins $gate_a/ENA]
set_case_analysis 0 [get_pins $gate_b/ENA]

# SCAN CLOCK AT THE ROOTS
create_generated_clock -name clk_core -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins $core_mux/Y]
create_generated_clock -name clk_cfg -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins $cfg_cell/Y]
create_generated_clock -name clk_core_out -source [get_pins $core_mux/Y] -master_clock clk_core -divide_by 1 [get_ports clk_core_out]
create_generated_clock -name clk_cfg_out -source [get_pins $cfg_cell/Y] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]

# FRONT-END ROOT
# The front-end registers hang below the test mux. A clock of their own at
# the mux output keeps the other mux input off them, as at the core root.
create_generated_clock -name clk_fe_root -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins $fe_mux/Y]

# UNCERTAINTY
foreach {clock setup} {clk_a 28.3 clk_b 61.1 clk_fe 244.2 clk_fe_root 150.0 scan_clk 150.0 clk_core 150.0 clk_cfg 150.0 clk_core_out 150.0 clk_cfg_out 150.0} {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# PORT BUDGETS
# Every port is timed at 40% of the scan clock that its registers shift on,
# counted from that clock's root, since no register hangs on scan_clk itself.
# Most chains start and end on the clk_core tree.
set core_period 5000.0
set budget(fe) [list clk_fe_root [expr {0.40 * 5000.0}]]
set budget(core) [list clk_core [expr {0.40 * 5000.0}]]
set budget(cfg) [list clk_cfg [expr {0.40 * 5000.0}]]
set budget(scan) [list clk_core [expr {0.40 * 5000.0}]]
