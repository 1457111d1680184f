source flow/settings.tcl

read_db $build/5_eco_slow.odb
set_parasitic_layers
set block [ord::get_db_block]

# Nets that the repair sessions opened have no wires. If there are any, every
# signal net is routed again from a new global route, because the
# incremental global route on the routed database lost the guides of the
# changed nets (GRT-0304) and then reported congestion.
set open [llength [unrouted_nets]]
puts "eco route: $open nets without wires"
if {$open} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_globally $reports/5_eco_congestion.rpt
    detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
    check_antennas -report_file $reports/5_eco_antennas.rpt
}

check_routed
set markers [expr {$open ? [drc_markers $reports/5_eco_drc.rpt] : 0}]
puts "eco route: $markers violations"

write_stage 5_eco
