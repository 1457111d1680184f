source flow/settings.tcl

# Paths through the ECO's new cells, on the extracted routed wires, in one
# mode at one corner. The session fails on a negative slack through them or
# on a slew, capacitance or fanout miss on their nets.
read_db $build/6_final.odb
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set new_cells [get_cells -quiet *eco1_*]
set label "$::env(MODE) $::env(CORNER)"
if {![llength $new_cells]} {
    error "no ECO cells in the database"
}
set file $::env(REPORTS)/eco1_timing_$::env(MODE)_$::env(CORNER).rpt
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
# The new loads on start nets can slow start paths too, so the whole
# design's worst slack is held to 0 as well.
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco timing %s: worst %s slack of the design %.1f ps" $label $kind $slack]
    if {$slack < 0} {
        incr failures
    }
}

# SLEW, CAPACITANCE AND FANOUT
set checks $::env(REPORTS)/eco1_checks_$::env(MODE)_$::env(CORNER).rpt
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
