source flow/settings.tcl

# From the patched database with the routed nets' wires copied in
# (flow/eco1_wires.py) to the final database, its netlist and its
# parasitics. The database must write the routed DEF again byte for byte.
read_db $build/5_eco2_wired.odb
check_supplies

# DONT_TOUCH
# Only the spares that the plan uses have lost it.
set used {}
set channel [open $::env(ECO_PLAN) r]
foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[lindex $words 0] eq "spare"} {
        lappend used [lindex $words 1]
    }
}
close $channel
set block [ord::get_db_block]
set wrong {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && [$inst isDoNotTouch] == ($name in $used)} {
        lappend wrong $name
    }
}
if {[llength $wrong]} {
    error "eco final: dont_touch is wrong on [llength $wrong] spares, first [lrange $wrong 0 4]"
}
puts "eco final: dont_touch cleared on the [llength $used] used spares only"
write_stage 6_final

write_def $build/6_final_check.def
if {[exec md5sum < $build/6_final_check.def] ne [exec md5sum < $build/6_final.def]} {
    error "the final database does not give the routed DEF back"
}
file delete $build/6_final_check.def
puts "eco final: the final database gives the routed DEF back"

set fillers {}
foreach tag $::env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells $fillers $build/6_final.v

# The kit has one set of extraction rules for every corner.
set_parasitic_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
