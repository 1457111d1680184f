source flow/settings.tcl

# The round starts from the final database, or from the routed one before
# the final stage has run.
set source 6_final
if {![file exists $build/$source.odb]} {
    set source 5_route
}
read_db $build/$source.odb
set_parasitic_layers
dont_use_cells
set block [ord::get_db_block]

set mode func_a
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's own extraction is used where a sign-off run has left it, else
# the kit's extraction rules.
set spef build/signoff/$design/parasitics/$corner.spef
if {[info exists ::env(SIGNOFF_SPEF)]} {
    set spef $::env(SIGNOFF_SPEF)
}
if {[file exists $spef]} {
    read_spef $spef
    puts "parasitics from $spef"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "parasitics extracted from $source"
}
report_mode 7_eco_before $mode

# REPAIR
# Cells already placed are locked, so that only new and resized cells move
# in legalization.
remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

repair_timing -hold -hold_margin 5 -max_buffer_percent 5
if {$corner eq "SS"} {
    repair_timing -setup -repair_tns 100 -max_passes 20
}
detailed_placement

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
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
puts "eco: $new_cells new cells, $changed_cells resized or moved, [dict size $changed_nets] nets to route"
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

# ROUTE AND FILL
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/7_eco_antennas.rpt
set fillers {}
foreach tag $::env(VT_TAGS) {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 7_eco
write_def $build/7_eco.def
write_verilog -remove_cells $fillers $build/7_eco.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_mode 7_eco $mode
