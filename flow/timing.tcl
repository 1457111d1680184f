source flow/settings.tcl

read_db $build/$::env(STAGE).odb
set_parasitic_layers
read_mode $::env(MODE)
check_constraints $::env(MODE)
estimate_parasitics -placement
report_mode $::env(STAGE) $::env(MODE)
