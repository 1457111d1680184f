source flow/settings.tcl

read_db $build/2_floorplan.odb
set_parasitic_layers
dont_use_cells
read_mode func_a
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# FIRST PLACEMENT
# A quick placement without the pins orders the pins on their sides, and
# places the flops for scan stitching.
global_placement -skip_io -density $::env(PLACE_DENSITY)
set block [ord::get_db_block]
source flow/pins.tcl
source flow/scan_stitch.tcl
check_constraints func_a

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The clock unit is fixed only for global placement. From here on its cells
# are sized and legalized like any other, since the resizer sizes fixed cells
# too and the legalizer cannot then move them apart.
foreach inst [$block getInsts] {
    if {[string match u_clk/* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# TIE CELLS
# Synthesis leaves one tie cell a module. The clock unit's high tie reached
# 30 reset and data pins across the block at 570 ps of slew, and the
# resizer does not buffer a tie net. Every load gets a tie cell beside it.
foreach {cell port} [concat $::env(TIE_HI) $::env(TIE_LO)] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# REPAIR AT THE SLOW CORNER
estimate_parasitics -placement
# The resizer leaves nets under case analysis alone, so scan_en and test_mode
# get their port buffers and fanout trees with the case lifted for a moment.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
buffer_ports -inputs -outputs
# scan_clk reaches only the clock roots' test muxes, which buffer_ports leaves
# alone, so its port buffer is put in by name.
set scan_pin [[$block findBTerm scan_clk] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net scan_clk \
    -location [list [ord::dbu_to_microns [$scan_pin xMin]] [expr {[ord::dbu_to_microns [$scan_pin yMax]] + 1.0}]] \
    -buffer_name scan_clk_port_buf -net_name scan_clk_buffered
repair_design
set_case_analysis 0 $held
repair_timing -setup -repair_tns 100 -max_passes 50
detailed_placement
check_placement -verbose
global_connect
check_supplies

# NET NAMES
# Port buffering can leave an inner net named exactly like a port bit, such
# as the functional net of a chain's last flop. The netlist writer prints it
# as that port bit, which shorts it to the port, so it is renamed.
foreach net [$block getNets] {
    set port [$block findBTerm [string map {\\ {}} [$net getName]]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "[$net getName]_inner"
    }
}

write_stage 3_place
write_verilog $build/3_place.v
report_mode 3_place func_a
