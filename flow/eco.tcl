source flow/settings.tcl

# One mode at one corner, from the routed database SOURCE to TARGET, on the
# kit's extraction of the routed wires. At the fast corner hold is repaired,
# at the slow corner slew, capacitance and setup. New and resized cells are
# placed and their nets lose their wires; eco_route.tcl routes them.
read_db $build/$::env(SOURCE).odb
set_parasitic_layers
dont_use_cells
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]
if {$::env(MODE) eq "shift"} {
    time_gated_registers
}
# The timer takes the extraction only through a SPEF: on the release-2
# database the session read +53.9 ps of setup and no slew miss straight after
# extract_parasitics, and -9.3 ps and 27 slew pins, the sign-off figures,
# once the SPEF was read back. Every ECO session before had repaired on
# timing without the routed wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$::env(TARGET)_extracted.spef
read_spef $reports/$::env(TARGET)_extracted.spef
report_mode $::env(TARGET)_before $::env(MODE)

# REPAIR
# The hold repair at the fast corner cannot see setup at the slow corner, so
# the slow session that follows it repairs what the hold buffers cost: in
# the release-1 run they took func_a setup from +9.3 ps at global route to
# -64.6 ps at sign-off. That session keeps every buffer, so that no hold
# buffer is removed again. Cells already placed are locked during the hold
# repair, so that only new cells move in legalization; the slow session
# resizes cells in place; only the new and resized cells are legalized.
set before [dict create]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $status]
}
if {$::env(CORNER) eq "SS"} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -max_wire_length $::env(ECO_MAX_WIRE_UM)
    # No pin swaps: in closure run 7 this session's seven pin swaps and one
    # resize took u_rotator/act_p[46] from +5.5 to +20.2 ps on its reading,
    # and sign-off read -0.22 ps, the routed figure less the 5 to 7 ps that
    # the re-route moved its neighbours. After a swap the extracted wires
    # no longer end at the pins that the nets reach, so the session cannot
    # time a swapped path on routed wires.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -repair_tns 100 -max_passes 50
    # Only new and resized cells move in legalization. When every cell could
    # move, the second pass of the ECO-only trial of 66f2e24 moved the hold
    # buffer u_ctx/hold10622 one row after the hold sessions, and sign-off
    # read -0.23 ps of hold on its path into the profile store g_prof[1].
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {3000 600}
} else {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    # The SRAM inputs get a larger margin than the rest: in closure runs 4b
    # and 5 every FF hold miss after the re-route but one was
    # u_ctx/port_prof_data into wd_in of a profile store, which the session
    # had left at +8.0 ps and sign-off read at -3.4 and -3.6 ps. A pin's
    # uncertainty replaces its clock's, so the value is the sign-off hold
    # uncertainty plus the extra margin.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin {clk rclk wclk} {
                set clock_pin [get_pins -quiet [$inst getName]/$pin]
                if {[llength $clock_pin]} {
                    set_clock_uncertainty -hold $::env(ECO_MACRO_HOLD_UNCERTAINTY) $clock_pin
                }
            }
        }
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
    detailed_placement
}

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
puts "eco $::env(MODE) $::env(CORNER): $new_cells new cells, $changed_cells resized or moved, [dict size $changed_nets] nets without wires"

write_stage $::env(TARGET)
