source flow/settings.tcl

read_db $build/5_eco.odb
set block [ord::get_db_block]

# FILL
# Every free site gets a plain filler of its neighbours' Vt. Decap cells are
# left out because their M1 shapes would land beside finished wires.
set fillers {}
foreach tag $::env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# SUPPLIES
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules for every corner.
set_parasitic_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
