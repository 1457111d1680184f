source flow/settings.tcl

# From the last repair session of a pass (SOURCE) to the routed database of
# that pass (TARGET).
read_db $build/$::env(SOURCE).odb
set_parasitic_layers
set block [ord::get_db_block]

# Nets that the repair sessions opened have no wires. If there are any, they
# get a global route of their own, and then every signal net is routed again
# by the detailed router along its guides.
#
# - The global router routes only nets without wires, so every other net
#   keeps the guides of the main global route (5_grt). On the ECO database
#   of closure run 5 it routed the 1,007 open nets alone.
#   The earlier ECO routed every net globally anew, and the new guides moved
#   slack after the repair: in closure run 4b the slow session read +5.4 ps
#   of setup and sign-off -5.95 ps.
# - The wires are destroyed, because the detailed router does not take this
#   database's wires back: kept wires gave 582k violations in its first
#   iteration, and the unchanged routed database gave DRT-1231 (a pin without
#   an access point) on a net that no repair touched.
set open [llength [unrouted_nets]]
puts "eco route: $open nets without wires"
if {$open} {
    route_globally $reports/$::env(TARGET)_congestion.rpt
    set kept 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr kept
        }
        if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] nets have no guides, first [lrange $unguided 0 9]"
    }
    puts "eco route: $kept nets routed again along the guides of the main global route"
    detailed_route -output_drc $reports/$::env(TARGET)_drc.rpt -drc_report_iter_step 10 -verbose 1
    check_antennas -report_file $reports/$::env(TARGET)_antennas.rpt
}

check_routed
set markers [expr {$open ? [drc_markers $reports/$::env(TARGET)_drc.rpt] : 0}]
puts "eco route: $markers violations"

write_stage $::env(TARGET)
