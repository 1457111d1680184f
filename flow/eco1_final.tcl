source flow/settings.tcl

# From the routed DEF of the ECO (6_final.def) to the final database, its
# netlist and its parasitics.
read_lefs
read_def $build/6_final.def
check_supplies
write_stage 6_final

set fillers {}
foreach tag $::env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells $fillers $build/6_final.v

# The kit has one set of extraction rules for every corner.
set_parasitic_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
