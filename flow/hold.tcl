source flow/settings.tcl

# One mode at one corner, from the database SOURCE to TARGET. The fast corner
# and the shift mode need hold buffers that the slow functional session does
# not see; setup is kept as it is. On global-route parasitics a last session
# at the slow corner repairs setup again. After global routing (ROUTED=1) the nets
# are routed again here and the repair reads their routed lengths.
read_db $build/$::env(SOURCE).odb
set_parasitic_layers
dont_use_cells
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]
if {$::env(MODE) eq "shift"} {
    time_gated_registers
}
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$routed} {
    route_globally $reports/$::env(TARGET)_congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# CLOCK ROOT OFFSET
# Mean clock arrival of the clk_cfg registers less that of the clk_core
# registers. The functional session writes it for the shift session.
proc root_offset {} {
    set means {}
    foreach clock {clk_cfg clk_core} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            # pins that the mode's case analysis leaves unclocked
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                continue
            }
            set sum [expr {$sum + $arrival}]
            incr count
        }
        if {$count == 0} {
            error "no $clock register clock pins"
        }
        lappend means [expr {$sum / $count}]
    }
    return [expr {[lindex $means 0] - [lindex $means 1]}]
}

set offset_file $::env(REPORTS)/clock_offset_$::env(CORNER).txt
if {$::env(MODE) ne "shift"} {
    set channel [open $offset_file w]
    puts $channel [format "%.2f" [root_offset]]
    close $channel
} else {
    # SHIFT ROOT BALANCE
    # In shift, scan_clk reaches the clk_cfg root through its test mux
    # alone, while clk_core comes through the test gate and the OR gate and
    # the functional clk_cfg through the divider as well. The clk_cfg
    # registers would then clock about 60 ps earlier against clk_core than
    # in the functional modes, and every cfg-to-core path would need hold
    # buffers. Buffers on the scan clock into the clk_cfg test mux restore
    # the functional offset instead.
    set channel [open $offset_file r]
    set target [string trim [read $channel]]
    close $channel
    set block [ord::get_db_block]
    set mux [$block findInst u_clk/u_cfg_clk_mux.u_cell]
    set scan_input ""
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [regexp {(^|/)(scan_clk_port_buf|scan_cfg_delay_)} [[$driver getInst] getName]]} {
                    set scan_input $iterm
                }
            }
        }
    }
    if {$scan_input eq ""} {
        error "shift root balance: scan clock input of the clk_cfg test mux not found"
    }
    set pin_name "[$mux getName]/[[$scan_input getMTerm] getName]"
    lassign [lrange [$scan_input getAvgXY] 1 2] x y
    set offset [root_offset]
    set before $offset
    set added 0
    # The buffers go in before routing. On global-route parasitics the
    # offset is only reported, since inserting a buffer there crashed.
    while {!$routed && $target - $offset > 4.0} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [[$scan_input getNet] getName] \
            -load_pins [get_pins $pin_name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name scan_cfg_delay_$added -net_name scan_cfg_delay_net
        incr added
        estimate_parasitics -placement
        set offset [root_offset]
        if {$added > 20} {
            error "shift root balance: offset [format %.1f $offset] ps after $added buffers, target $target ps"
        }
    }
    puts [format "shift root balance: offset %.1f ps to %.1f ps with %d buffers, functional %.1f ps" $before $offset $added $target]
}

if {$routed && $::env(CORNER) eq "SS"} {
    # The hold buffers of the fast sessions are placed without sight of the
    # slow corner, so a last slow session repairs slew, capacitance and
    # setup again, keeping every buffer.
    repair_design -slew_margin 15 -cap_margin 10
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100 -max_passes 50
    global_route -start_incremental
    detailed_placement -max_displacement {3000 600}
    global_route -end_incremental -congestion_report_file $reports/$::env(TARGET)_congestion_setup.rpt
} elseif {$routed} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    global_route -start_incremental
    detailed_placement -max_displacement {3000 600}
    global_route -end_incremental -congestion_report_file $reports/$::env(TARGET)_congestion_hold.rpt
} else {
    repair_timing -hold -hold_margin 10 -max_buffer_percent 25
    detailed_placement
}
check_placement -verbose
global_connect
check_supplies

write_stage $::env(TARGET)
if {$routed} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_mode $::env(TARGET) $::env(MODE)
