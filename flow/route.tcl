source flow/settings.tcl

read_db $build/5_grt.odb
set_parasitic_layers
set block [ord::get_db_block]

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
