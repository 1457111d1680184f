source flow/settings.tcl

read_db $build/4_cts.odb
set_parasitic_layers

# From the tree on, port budgets count from the clock arrivals.
set ::clock_tree_built 1
read_mode func_a
check_constraints func_a
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Setup first, so that the hold buffers go only where setup leaves room. The
# hold margin covers the step from placement estimates to extracted wires.
repair_timing -setup -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 15 -max_buffer_percent 25

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage 4_repair
estimate_parasitics -placement
report_mode 4_repair func_a
