source flow/settings.tcl

read_db $build/6_final.odb

# The kit has one set of extraction rules for every corner, but each corner's
# view still comes from a session of its own. The tool skips the file with
# only a note when nothing was extracted.
set file $::env(VIEWS)/bsr_$::env(CORNER).spef
file delete $file
set_parasitic_layers
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $file
if {![file exists $file] || [file size $file] == 0} {
    error "views: no parasitics were written to $file"
}
