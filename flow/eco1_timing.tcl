source flow/settings.tcl

# Paths through the ECO's new cells, on the extracted routed wires, in one
# mode at one corner. The session fails on a negative slack through them or
# on a slew, capacitance or fanout miss on their nets.
read_db $build/6_final.odb
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# A metal-only ECO names its rewired cells in ECO_CELLS, and its reports
# take the prefix ECO_TAG.
set tag eco1
if {[info exists ::env(ECO_CELLS)]} {
    set tag $::env(ECO_TAG)
    set new_cells {}
    set channel [open $::env(ECO_CELLS) r]
    foreach name [split [string trim [read $channel]] "\n"] {
        lappend new_cells [get_cells $name]
    }
    close $channel
} else {
    set new_cells [get_cells -quiet *eco1_*]
}
set label "$::env(MODE) $::env(CORNER)"
if {![llength $new_cells]} {
    error "no ECO cells in the database"
}
set file $::env(REPORTS)/${tag}_timing_$::env(MODE)_$::env(CORNER).rpt
file delete $file
set failures 0
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $new_cells -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "eco timing $label: no $kind path through the new cells"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco timing %s: worst %s slack through the new cells %.1f ps" $label $kind $slack]
    if {$slack < 0} {
        incr failures
    }
    tee -file $file -append -quiet [list report_checks -through $new_cells -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1]
}
# The new loads and the re-routed wires change start paths too, so every
# path through a net that the ECO routed (ECO_ROUTED) is judged as well.
# Paths that pass none of them keep release 1.0's cells and wires. This
# session's view of shift times some functional clk_core to clk_cfg hold
# paths that sign-off does not judge, and release 1.0 itself reads -25.1 ps
# on one of them here. So each endpoint with a negative slack through the
# routed nets is written to ECO_NEGATIVE, and flow/eco1_base_timing.tcl then
# fails it if the start release's database, in the same mode and corner,
# reads a better slack there.
set routed_nets {}
set channel [open $::env(ECO_ROUTED) r]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        error "eco timing: routed net $name is not in the database"
    }
    lappend routed_nets $net
}
close $channel
set negative [open $::env(ECO_NEGATIVE) w]
foreach {kind delay} {setup max hold min} {
    # Path objects last only until the next search, so each list is read
    # out before the next one.
    set paths [find_timing_paths -through $routed_nets -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set below {}
    foreach path $paths {
        lappend below [list $delay [get_full_name [$path pin]] [get_property $path slack]]
    }
    set worst [find_timing_paths -through $routed_nets -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        puts "eco timing $label: no $kind path through the routed nets"
        continue
    }
    puts [format "eco timing %s: worst %s slack through the %d routed nets %.1f ps, %d endpoints below 0" \
        $label $kind [llength $routed_nets] [get_property [lindex $worst 0] slack] [llength $below]]
    foreach line $below {
        puts $negative $line
    }
    tee -file $file -append -quiet [list report_checks -through $routed_nets -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1]
}
close $negative
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco timing %s: worst %s slack of the design %.1f ps (not judged here)" $label $kind $slack]
}

# SLEW, CAPACITANCE AND FANOUT
set checks $::env(REPORTS)/${tag}_checks_$::env(MODE)_$::env(CORNER).rpt
tee -file $checks -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set channel [open $checks r]
set text [read $channel]
close $channel
foreach cell $new_cells {
    set name [get_full_name $cell]
    if {[string first "$name/" $text] >= 0} {
        puts "eco timing $label: $name has a slew, capacitance or fanout miss"
        incr failures
    }
}
if {$failures} {
    error "eco timing $label: $failures misses on the new cells, see $file"
}
