source flow/settings.tcl

# One mode at one corner, from the routed database SOURCE to TARGET, on the
# kit's extraction of the routed wires. New and resized cells are placed and
# their nets lose their wires; eco_route.tcl routes them.
read_db $build/$::env(SOURCE).odb
set_parasitic_layers
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_mode $::env(TARGET)_before $::env(MODE)

# HOLD REPAIR
# Cells already placed are locked, so that only new and resized cells move
# in legalization.
set before [dict create]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement

# CHANGED NETS
set changed_nets [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location status
        if {$status eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
        incr changed_cells
    } else {
        incr new_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
check_placement -verbose
set summary [open $reports/$::env(TARGET)_changes.txt w]
puts $summary "$new_cells $changed_cells [dict size $changed_nets]"
close $summary
puts "eco $::env(MODE): $new_cells new cells, $changed_cells resized or moved, [dict size $changed_nets] nets without wires"

write_stage $::env(TARGET)
