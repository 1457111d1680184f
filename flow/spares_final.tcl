source flow/settings.tcl

# From the placed database with the routed nets' wires copied in
# (flow/eco1_wires.py) to the final database, its netlist and its
# parasitics. The database must write the routed DEF again byte for byte.
read_db $build/5_spares_wired.odb
check_supplies

# DONT_TOUCH LAST
# global_connect skips a dont_touch instance, and a dont_touch pin cannot be
# connected, so the flag is the last edit, after the supplies and the ties.
# A metal-only ECO clears it on each spare that it rewires.
set block [ord::get_db_block]
set flagged 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr flagged
    }
}
puts "spares final: dont_touch set on $flagged spares and ties"
write_stage 6_final

write_def $build/6_final_check.def
if {[exec md5sum < $build/6_final_check.def] ne [exec md5sum < $build/6_final.def]} {
    error "the final database does not give the routed DEF back"
}
file delete $build/6_final_check.def
puts "spares final: the final database gives the routed DEF back"

set fillers {}
foreach tag $::env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells $fillers $build/6_final.v

# The kit has one set of extraction rules for every corner.
set_parasitic_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
