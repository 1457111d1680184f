source flow/settings.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
set_parasitic_layers

# From the tree on, port budgets count from the clock arrivals.
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_mode $::env(MODE)
check_constraints $::env(MODE)
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}

# Routed stages are timed on their extracted parasitics.
set label $stage
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set label ${stage}_[expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
} else {
    estimate_parasitics -placement
}
report_mode $label $::env(MODE)
