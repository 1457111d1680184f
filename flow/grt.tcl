source flow/settings.tcl

read_db $build/4_hold.odb
set_parasitic_layers
dont_use_cells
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
route_globally $reports/5_grt_congestion.rpt

estimate_parasitics -global_routing
report_mode 5_grt_before func_a

# REPAIR ON GLOBAL-ROUTE PARASITICS
# On the commit 7b37f5b layout slack fell from +20.0 ps after the tree to
# -80.4 ps at global route and came back to -60.0 ps in sign-off's extraction,
# and 121 pins in u_ctx broke the slew limit after routing. Slew and setup are
# therefore repaired here, on the routed lengths. Global route reads about
# 20 ps worse than sign-off, so the setup repair adds only the small margin
# GRT_SETUP_MARGIN of the flow's configuration. Each repair is
# legalized and its nets routed again incrementally. Buffers that the repair
# strings along a long net can land over a store, far from the nearest free
# row, so legalization may move them further than its default reach.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {3000 600}
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -max_passes 50
global_route -start_incremental
detailed_placement -max_displacement {3000 600}
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_timing.rpt

check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_mode 5_grt_setup func_a


# ANTENNAS
# The kit states no antenna rules and has no diode cell, so this is
# expected to find nothing.
repair_antennas -iterations 5
check_antennas -report_file $reports/5_route_antennas_grt.rpt

write_stage 5_grt_setup
