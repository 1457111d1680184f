source flow/settings.tcl

# The gaps beside the new cells get new fill of their own name, in a session
# of its own, since the detailed placer keeps the site map of its last run.
read_db $build/5_spares_patch.odb
set fillers {}
foreach tag $::env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix spares_FILLER_ $fillers
check_placement -verbose

# The new cells and the new fill join the supplies by the database's rules.
global_connect
check_supplies
write_stage 5_spares_place
write_def $build/5_spares_place.def
