source flow/settings.tcl

read_db $build/4_hold.odb
set_parasitic_layers
set block [ord::get_db_block]

# M7 BANDS
# The top's reservation reaches the router only as the M7 obstructions that
# the power grid step wrote, one a band. A lost band would let signals into
# the top's tracks, so their number is checked against the band pattern.
set m7 [[ord::get_db_tech] findLayer M7]
set bands 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr bands
    }
}
set band_pitch [expr {$::env(M7_BAND_PERIOD) * 0.064}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set expected_bands [expr {int(ceil($die_width / $band_pitch))}]
if {$bands != $expected_bands} {
    error "found $bands M7 band obstructions, the pattern needs $expected_bands"
}
puts "M7 bands: $bands obstructions"

# TIMING VIEW
# The tree is built, so the mode's constraints count port budgets from the
# clock arrivals.
set ::clock_tree_built 1
read_mode func_a
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M2 and M3 are derated most, so that the detailed router finds room at the
# pins, and the upper layers carry the long nets. M7 is derated no further,
# because a third of its tracks are already obstructed.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_mode 5_route_grt func_a

# ANTENNAS
# The kit states no antenna rules and has no diode cell, so this is
# expected to find nothing.
repair_antennas -iterations 5
check_antennas -report_file $reports/5_route_antennas_grt.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_route_maze.log \
    -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets are unrouted, first [lrange $unrouted 0 9]"
}

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
    set channel [open $reports/5_route_drc.rpt r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "detailed route: $markers violations"

write_stage 5_route
