source flow/settings.tcl

read_db $build/5_grt.odb
set_parasitic_layers
set block [ord::get_db_block]

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $reports/5_route_maze.log \
    -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt

check_routed
puts "detailed route: [drc_markers $reports/5_route_drc.rpt] violations"

write_stage 5_route
