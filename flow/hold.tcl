source flow/settings.tcl

# One mode at one corner, from the database SOURCE to TARGET. The fast corner
# and the shift mode need hold buffers that the slow functional session does
# not see; setup is kept as it is.
read_db $build/$::env(SOURCE).odb
set_parasitic_layers
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin 10 -max_buffer_percent 25

detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage $::env(TARGET)
estimate_parasitics -placement
report_mode $::env(TARGET) $::env(MODE)
