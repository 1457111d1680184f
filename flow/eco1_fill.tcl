source flow/settings.tcl

# The sites that the removed gates leave and the gaps beside the new cells
# get new fill of their own name. This is a session of its own, because the
# detailed placer keeps the site map of its last run and does not see the
# fill that the patch put back.
read_db $build/5_eco1_patch.odb
set fillers {}
foreach tag $::env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix eco1_FILLER_ $fillers
check_placement -verbose

# The new cells and the new fill join the supplies by the database's rules.
global_connect
check_supplies
write_stage 5_eco1_place
write_def $build/5_eco1_place.def
