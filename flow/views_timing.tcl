source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set name bsr_${mode}_$corner
read_db $build/6_final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts an input's driving cell into every arc, so this
# session reads the mode's constraints with set_driving_cell ignored.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_mode $mode
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $views/bsr_$corner.spef

write_sdc -no_timestamp $views/${name}_model.sdc.tool
set channel [open $views/${name}_model.sdc.tool r]
set text [read $channel]
close $channel
file delete $views/${name}_model.sdc.tool
if {[string match *set_driving_cell* $text]} {
    error "views: the constraints of the $mode model still drive the ports"
}
set channel [open $views/${name}_model.sdc w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel

# PORT MARGINS
# The tool builds the model without derates and without uncertainty, so the
# block's own margins at each port are taken the same way. An input's margin
# is its data delay less the capture clock's delay plus the check, as in the
# model's setup and hold arcs. An output's is its arrival from the launching
# edge. Each is the worst over both edges and every endpoint.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set masters [dict create \
    func_a {clk_core clk_a clk_cfg clk_a clk_fe_root clk_fe clk_core_out clk_a clk_cfg_out clk_a} \
    func_b {clk_core clk_b clk_cfg clk_b clk_fe_root clk_fe clk_core_out clk_b clk_cfg_out clk_b} \
    shift {clk_core scan_clk clk_cfg scan_clk clk_fe_root scan_clk clk_core_out scan_clk clk_cfg_out scan_clk}]
proc master_of {clock} {
    set map [dict get $::masters $::mode]
    return [expr {[dict exists $map $clock] ? [dict get $map $clock] : $clock}]
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set table [open $views/${name}_ports.txt w]
puts $table [join {port direction check clock master edge port_time margin slack} \t]
set margins {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [sta::port_direction $port]
    if {$port_name in {VDD VSS} || $port_name in $clock_ports} {
        continue
    }
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 20]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 20]
        }
        set checks {}
        set bounds {}
        # A path that case analysis stops at a gate (clk_sel at the select
        # request's gate in shift) ends on no clock and gives no arc.
        foreach end $ends {
            if {[$end is_unconstrained]} {
                continue
            }
            set end_clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
            if {$end_clock eq "NULL" || $end_clock eq ""} {
                puts "views: $port_name $side path in $mode ends on no clock at [get_full_name [get_property $end endpoint]]"
                continue
            }
            if {[$end is_path_delay]} {
                lappend bounds [list [get_property $end slack] $end]
            } else {
                lappend checks [list [get_property $end slack] $end]
            }
        }
        if {[llength $checks]} {
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            lassign [lindex [lsort -real -index 0 $checks] 0] slack end
        } elseif {[llength $bounds]} {
            set kind path_delay
            lassign [lindex [lsort -real -index 0 $bounds] 0] slack end
        } else {
            continue
        }
        set points [get_property $end points]
        set port_time [ps [[lindex $points 0] arrival]]
        set arrival [ps [$end data_arrival_time]]
        set required [ps [$end data_required_time]]
        set target [ps [$end target_clk_delay]]
        set check [ps [$end margin]]
        if {$direction eq "input"} {
            set clock [get_name [get_property $end endpoint_clock]]
            if {$side eq "max"} {
                set margin [expr {$arrival - $port_time - $target + $check}]
            } else {
                set margin [expr {$target - ($arrival - $port_time) + $check}]
            }
        } else {
            set clock [get_name [get_property $end startpoint_clock]]
            set margin $arrival
            set port_time $required
        }
        set master [master_of $clock]
        set period [get_property [get_clocks $master] period]
        set edge [expr {$side eq "max" ? round(($required - $target + $check) / $period) * $period : 0.0}]
        puts $table [join [list $port_name $direction $kind $clock $master [format %.1f $edge] \
            [format %.2f $port_time] [format %.2f $margin] [format %.2f $slack]] \t]
        if {$kind ne "path_delay"} {
            if {$direction eq "input"} {
                dict set margins $port_name $kind [list $master $margin 0.0]
            } elseif {$kind eq "setup"} {
                dict set margins $port_name delay [list $master [list $margin $margin] [get_property $port slew_max]]
            }
        }
    }
}

# FORWARDED CLOCKS
# The arrival of each edge of a forwarded clock at its port, from the edge
# of the pin's clock that starts it. The tool's arcs for these ports mix the
# edges, so they are replaced.
set forwarded {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port_name [get_full_name $source]
        if {![llength [get_ports -quiet $port_name]] || [sta::port_direction [get_ports $port_name]] ne "output"} {
            continue
        }
        set master [master_of [get_name $clock]]
        set half [expr {[get_property [get_clocks $master] period] / 2}]
        set vertex [lindex [[sta::find_pin $port_name] vertices] 0]
        foreach transition {rise fall} {
            set edge_time [ps [$clock time $transition]]
            set master_edge [expr {round($edge_time / $half) % 2 ? "fall" : "rise"}]
            set arrival [expr {[ps [[sta::vertex_worst_arrival_path_rf $vertex $transition max] arrival]] - $edge_time}]
            puts $table [join [list $port_name output clock_$transition [get_name $clock] $master $master_edge 0.00 [format %.2f $arrival] 0.00] \t]
            dict lappend forwarded $port_name [list $master $master_edge $transition $arrival [get_property $source slew_max]]
        }
    }
}
close $table

# MODEL
# The tool makes arcs only to clocks defined on ports. The generated clocks
# are therefore removed, and the mode's case analysis lets the clocks of the
# pins reach the registers through the clock unit. Registers behind the
# clk_cfg divider then have no clock, and their ports get arcs from the
# margins above instead.
set generated {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend generated [get_name $clock]
    }
}
foreach clock [lreverse $generated] {
    delete_generated_clock [get_clocks $clock]
}
write_timing_model -library_name $name -cell_name bsr $views/$name.lib.tool
set channel [open $views/$name.lib.tool r]
set text [read $channel]
close $channel
file delete $views/$name.lib.tool

proc check_group {type master value} {
    return [join [list "      timing() \{" "        related_pin : \"$master\";" "        timing_type : $type;" \
        "        rise_constraint(scalar) \{" "          values(\"[format %.5f $value]\");" "        \}" \
        "        fall_constraint(scalar) \{" "          values(\"[format %.5f $value]\");" "        \}" "      \}"] \n]
}

proc delay_group {master values slew} {
    set lines [list "      timing() \{" "        related_pin : \"$master\";" "        timing_type : rising_edge;"]
    foreach table {cell_rise cell_fall} value $values {
        lappend lines "        $table\(scalar) \{" "          values(\"[format %.5f $value]\");" "        \}"
    }
    foreach table {rise_transition fall_transition} {
        lappend lines "        $table\(scalar) \{" "          values(\"[format %.5f $slew]\");" "        \}"
    }
    lappend lines "      \}"
    return [join $lines \n]
}

proc edge_group {master master_edge entries} {
    set lines [list "      timing() \{" "        related_pin : \"$master\";" "        timing_type : [expr {$master_edge eq "rise" ? "rising_edge" : "falling_edge"}];"]
    foreach entry $entries {
        lassign $entry transition arrival slew
        lappend lines "        cell_$transition\(scalar) \{" "          values(\"[format %.5f $arrival]\");" "        \}"
        lappend lines "        ${transition}_transition\(scalar) \{" "          values(\"[format %.5f $slew]\");" "        \}"
    }
    lappend lines "      \}"
    return [join $lines \n]
}

dict for {port_name entries} $forwarded {
    set start [string first "pin(\"$port_name\") \{" $text]
    set end [string first "\n    \}" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: the model has no pin $port_name"
    }
    regsub -all {\n      timing\(\) \{.*?\n      \}} [string range $text $start [expr {$end - 1}]] {} pin
    set groups {}
    foreach master_edge {rise fall} {
        set edge_entries {}
        foreach entry $entries {
            lassign $entry master entry_edge transition arrival slew
            if {$entry_edge eq $master_edge} {
                lappend edge_entries [list $transition $arrival $slew]
            }
        }
        if {[llength $edge_entries]} {
            lappend groups [edge_group $master $master_edge $edge_entries]
        }
    }
    set text "[string range $text 0 [expr {$start - 1}]]$pin\n[join $groups \n][string range $text $end end]"
}

set added 0
dict for {port_name checks} $margins {
    set head "pin(\"$port_name\") \{"
    set start [string first $head $text]
    if {$start < 0} {
        error "views: the model has no pin $port_name"
    }
    set end [string first "\n    \}" $text $start]
    if {[string first "related_pin" [string range $text $start $end]] >= 0} {
        continue
    }
    set groups {}
    dict for {kind entry} $checks {
        lassign $entry master margin slew
        switch $kind {
            setup {
                lappend groups [check_group setup_rising $master $margin]
            }
            hold {
                lappend groups [check_group hold_rising $master $margin]
            }
            default {
                lappend groups [delay_group $master $margin $slew]
            }
        }
    }
    set text "[string range $text 0 $end][join $groups \n][string range $text $end end]"
    incr added
}
puts "views: $added ports of $name got arcs from the block's margins"

# SUPPLY PINS
# The tool lists the supply ports as plain inputs.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
    error "views: the model states no voltage"
}
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set text [string map [list "  nom_process" "$supplies\n  nom_process"] $text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set head "    pin(\"$supply\") \{"
    set start [string first $head $text]
    set end [string first "\n    \}" $text $start]
    if {$start < 0 || $end < 0} {
        error "views: the model has no supply pin $supply"
    }
    set group "    pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;"
    set text "[string range $text 0 [expr {$start - 1}]]$group[string range $text $end end]"
}

set channel [open $views/$name.lib w]
puts -nonewline $channel $text
close $channel
