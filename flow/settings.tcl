set design $::env(DESIGN)
set build $::env(BUILD)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

# LIBRARIES
# The Liberty files are read by every stage, the LEF files only where the
# database starts. The kit's Liberty files draw one harmless warning per
# output-pin timing group.
suppress_message STA 1212
proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}
# One corner a session, the slow one unless CORNER names the fast one.
set corner_libs $::env(SLOW_LIBS)
if {[info exists ::env(CORNER)] && $::env(CORNER) eq "FF"} {
    set corner_libs $::env(FAST_LIBS)
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}

proc set_parasitic_layers {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    # Clock wires are estimated on M5 and not with the kit's average.
    set_wire_rc -clock -layer M5
}

proc dont_use_cells {} {
    foreach pattern $::env(DONT_USE) {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Reads a mode's constraints and stops on any warning, such as a name that
# matches nothing, since an empty object list can widen an exception.
proc read_mode {mode} {
    set log $::env(REPORTS)/sdc_$mode.rpt
    tee -file $log -quiet [list read_sdc constraints/$mode.sdc]
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Error).*$} $text]
    if {[llength $warnings]} {
        puts [join $warnings \n]
        error "constraints of $mode gave [llength $warnings] warnings, see $log"
    }
}

# Stops on anything that the mode leaves unchecked. Asynchronous inputs carry
# no port delay by design, and an endpoint that only a set_max_delay bounds,
# or an output that forwards a clock, counts as constrained.
proc check_constraints {mode} {
    set file $::env(REPORTS)/check_$mode.rpt
    tee -file $file -quiet {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
    }
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel

    set asynchronous {}
    foreach port $::async_inputs {
        lappend asynchronous [get_full_name $port]
    }
    set forwarded {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend forwarded [get_full_name $source]
        }
    }
    set open {}
    set kind ""
    foreach line $lines {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match "*missing set_input_delay*" $kind] && $name in $asynchronous} {
            continue
        }
        if {[string match "*unconstrained endpoint*" $kind]} {
            if {$name in $forwarded} {
                continue
            }
            if {[llength [find_timing_paths -to [get_pins -quiet $name] -path_delay max]]} {
                continue
            }
        }
        lappend open "$kind: $name"
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        error "constraints of $mode leave [llength $open] items unchecked, see $file"
    }
}

# GATED REGISTERS IN SHIFT
# OpenSTA passes no clock edge through an ICG whose SE pin is held at 1, so
# with scan_en held at 1 the registers below every clock gate go untimed in a
# shift session: 2,543 of the 6,769 register clock pins on the release-1
# database. The hold repair then never saw the paths into them, and read
# -13.9 ps where sign-off read -59.8 ps. In the flow's shift sessions the
# gates' SE pins are held at 0 instead, so that each gate passes the clock
# as it does in shift, while the registers' own SE pins stay at 1.
set test_gate u_clk/u_test_gate.u_cell
proc time_gated_registers {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [get_pins "[$inst getName]/SE"]
        }
    }
    if {![llength $pins]} {
        error "no clock gates found"
    }
    set_case_analysis 0 $pins
    # The test clock gate passes scan_clk to the clk_core root with test_mode
    # on its ENA. Held at 1 by the mode's case analysis, the gate passes no
    # edge either, and clk_core, generated at the root from scan_clk, then
    # lost the 42 ps from the scan_clk pin to the root: on closure run 3's
    # layout the flow read +10.1 ps of hold where sign-off read -31.5 ps,
    # from u_cfg/win_addr into the context store's addr_in. test_mode stays
    # held at 1 on every other pin that it reaches.
    set enable [get_pins $::test_gate/ENA]
    set chain [list [get_full_name $enable]]
    set net [get_nets -of_objects $enable]
    unset_case_analysis [get_ports test_mode]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[lsearch -exact $chain [get_full_name $load]] < 0} {
                set_case_analysis 1 $load
            }
        }
        if {[llength [get_ports -quiet -of_objects $net]]} {
            break
        }
        if {![llength $driver] || ![regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
            error "shift: test_mode reaches $::test_gate/ENA through [get_full_name $driver], not buffers only"
        }
        set input [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
        lappend chain [get_full_name $input]
        set net [get_nets -of_objects $input]
    }
    set root [get_property [get_pins u_clk/u_core_or.u_cell/Y] arrival_max_rise]
    if {![string is double -strict $root] || $root < 5.0} {
        error "shift: clk_core reaches its root at $root ps, without the path from scan_clk"
    }
    set untimed 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr untimed
        }
    }
    puts "shift: SE held at 0 on [llength $pins] clock gates, clk_core root at [format %.1f $root] ps, $untimed register clock pins untimed"
    if {$untimed} {
        error "shift: $untimed register clock pins get no clock"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
    }
}

# M2 and M3 are derated most, so that the detailed router finds room at the
# pins, and the upper layers carry the long nets. M7 is derated no further,
# because a third of its tracks are already obstructed.
proc route_globally {congestion_report} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.0} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
}

# Signal nets with two or more pins and no wire.
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Stops if a signal net is left without a wire after routing.
proc check_routed {} {
    set unrouted [unrouted_nets]
    if {[llength $unrouted]} {
        error "[llength $unrouted] nets are unrouted, first [lrange $unrouted 0 9]"
    }
}

# Markers in the detailed router's DRC report; a report that the router
# did not write counts none, as before.
proc drc_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file r]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $markers
}

proc write_stage {name} {
    set file $::env(BUILD)/$name.odb
    write_db $file.tmp
    file rename -force $file.tmp $file
}

proc report_mode {stage mode} {
    set file $::env(REPORTS)/${stage}_$mode.rpt
    tee -file $file -quiet [list puts "mode $mode stage $stage"]
    foreach command {
        {report_worst_slack -max -digits 1}
        {report_tns -digits 1}
        {report_worst_slack -min -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
        {report_checks -path_delay max -group_path_count 10 -format end -digits 1}
        {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
    } {
        tee -file $file -append -quiet $command
    }
}
