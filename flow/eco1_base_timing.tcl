source flow/settings.tcl

# The endpoints that flow/eco1_timing.tcl found below 0 through the ECO's
# routed nets (ECO_NEGATIVE), timed on the start release's database
# (ECO_BASE, named ECO_BASE_NAME, release 1.0 unless given) and extraction
# in the same mode and corner. The session fails on each endpoint whose
# slack the ECO made worse; an endpoint that the start release reads the same or
# lower in this view is listed and passes, since sign-off judges the whole
# design on its own.
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_BASE)/6_final.spef

set label "$::env(MODE) $::env(CORNER)"
set base_name "release 1.0"
if {[info exists ::env(ECO_BASE_NAME)]} {
    set base_name $::env(ECO_BASE_NAME)
}
set channel [open $::env(ECO_NEGATIVE) r]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set worse 0
set count 0
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    lassign $line delay name slack
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "eco base timing $label: endpoint $name is not in $base_name's database"
    }
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "eco base timing $label: no $delay path to $name in $base_name's database"
    }
    set base [get_property [lindex $paths 0] slack]
    incr count
    if {$slack < $base - 0.01} {
        incr worse
        puts [format "eco base timing %s: %s %s %.1f ps, %s %.1f ps: worse" $label $delay $name $slack $base_name $base]
    } else {
        puts [format "eco base timing %s: %s %s %.1f ps, %s %.1f ps: not worse" $label $delay $name $slack $base_name $base]
    }
}
puts "eco base timing $label: $count endpoints below 0 through the routed nets, $worse made worse by the ECO"
if {$worse} {
    error "eco base timing $label: $worse endpoints made worse by the ECO"
}
