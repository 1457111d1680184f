source flow/settings.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build/$stage.odb
set_parasitic_layers
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

# TARGETS (ps)
set skew_limit 80.0
set core_limit 350.0
set cfg_limit 420.0

if {$mode eq "func_a"} {
    set source_pin clk_a
    set gate u_clk/u_a_gate.u_cell
} else {
    set source_pin clk_b
    set gate u_clk/u_b_gate.u_cell
}
set core_mux u_clk/u_core_or.u_cell
set divider u_clk/u_div_q
set cfg_cell u_clk/u_cfg_clk_mux.u_cell

proc arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at $name"
    }
    return $value
}

# Clock pins of the registers and macros of one clock. Clock gates are
# nodes of the tree and not sinks.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks [get_full_name $pin]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] && $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend sinks [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $sinks]
}

proc spread {sinks} {
    set times {}
    foreach sink $sinks {
        lappend times [list [arrival $sink] $sink]
    }
    set times [lsort -real -index 0 $times]
    set values [lmap entry $times {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [lindex $values 0] $mean [lindex $values end] [lindex $times end 1] [lindex $times 0 1]]
}

# Cells of the tree between a root cell and a sink, found by walking back
# from the sink through the drivers, with the arrival at each cell output.
proc tree_cells {sink root} {
    set pin [get_pins $sink]
    set cells {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] eq $root} {
            break
        }
        set cells [linsert $cells 0 [format "%-50s %-24s %6.1f ps" [get_full_name $cell] \
            [get_property $cell ref_name] [get_property $driver arrival_max_rise]]]
        set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set pin [lsearch -all -inline -regexp [lmap input $pin {get_full_name $input}] {/(A|CLK)$}]
        if {![llength $pin]} {
            break
        }
        set pin [get_pins [lindex $pin 0]]
    }
    return $cells
}

set report [open $reports/clock_${mode}_$corner.rpt w]
proc line {text} {
    puts $::report $text
}
proc verdict {value limit} {
    return [expr {$value <= $limit ? "met" : "missed"}]
}

line "$stage mode $mode corner $corner, insertion from the $source_pin pin, late derate, $parasitics"

# CLK_CORE
# The clk_cfg divider hangs on the clk_core root on purpose and starts the
# clk_cfg tree. It has no data path to the core, so it is left out of the
# skew and insertion figures and reported on its own.
set core_sinks [lsearch -all -inline -not -exact [clock_sinks clk_core] $divider/CLK]
lassign [spread $core_sinks] low mean high worst earliest
set skew [expr {$high - $low}]
line ""
line "clk_core sinks [llength $core_sinks], divider clock pin at [format %.1f [arrival $divider/CLK]] ps"
line [format "clk_core insertion min %.1f mean %.1f max %.1f ps, limit %.0f, %s" $low $mean $high $core_limit [verdict $high $core_limit]]
line [format "clk_core skew %.1f ps, limit %.0f, %s" $skew $skew_limit [verdict $skew $skew_limit]]
set registers [lsearch -all -inline -not -regexp $core_sinks {u_macro/[rw]?clk$}]
set macros [lsearch -all -inline -regexp $core_sinks {u_macro/[rw]?clk$}]
foreach {group pins} [list registers $registers macros $macros] {
    lassign [spread $pins] group_low group_mean group_high
    line [format "  %-9s %4d  min %.1f mean %.1f max %.1f ps" $group [llength $pins] $group_low $group_mean $group_high]
}
set late 0
foreach sink $core_sinks {
    if {[arrival $sink] > $core_limit} {
        incr late
    }
}
line "  sinks over the insertion limit $late"
line "clk_core earliest sink $earliest"
foreach cell [tree_cells $earliest $core_mux] {
    line "    $cell"
}
line "clk_core worst sink $worst"
set at_gate [arrival $gate/CLK]
set at_or [arrival [expr {$mode eq "func_a" ? "$core_mux/A" : "$core_mux/B"}]]
set at_root [arrival $core_mux/Y]
line [format "  pin to mux input       %6.1f ps" $at_gate]
line [format "  mux ICG                %6.1f ps" [expr {$at_or - $at_gate}]]
line [format "  mux OR3                %6.1f ps" [expr {$at_root - $at_or}]]
line [format "  tree                   %6.1f ps" [expr {$high - $at_root}]]
foreach cell [tree_cells $worst $core_mux] {
    line "    $cell"
}

# CLK_CFG
set cfg_sinks [clock_sinks clk_cfg]
lassign [spread $cfg_sinks] low mean high worst earliest
line ""
line "clk_cfg sinks [llength $cfg_sinks]"
line [format "clk_cfg insertion min %.1f mean %.1f max %.1f ps, limit %.0f, %s" $low $mean $high $cfg_limit [verdict $high $cfg_limit]]
line [format "clk_cfg skew %.1f ps" [expr {$high - $low}]]
line "clk_cfg worst sink $worst"
set at_divider [arrival $divider/CLK]
set at_cfg [arrival $cfg_cell/Y]
line [format "  pin to mux input       %6.1f ps" $at_gate]
line [format "  mux ICG                %6.1f ps" [expr {$at_or - $at_gate}]]
line [format "  mux OR3                %6.1f ps" [expr {$at_root - $at_or}]]
line [format "  root to divider        %6.1f ps" [expr {$at_divider - $at_root}]]
line [format "  divider and test mux   %6.1f ps" [expr {$at_cfg - $at_divider}]]
line [format "  tree                   %6.1f ps" [expr {$high - $at_cfg}]]
foreach cell [tree_cells $worst $cfg_cell] {
    line "    $cell"
}
line [format "clk_cfg mean insertion minus clk_core mean insertion %.1f ps" [expr {$mean - [lindex [spread $core_sinks] 1]}]]

# CLOCK CELLS
# Every cell from the pins to the leaves should be SLVT: the cells before the
# roots, and every buffer and gate below them. Dummy loads of the tree count.
set block [ord::get_db_block]
set clock_cells {}
foreach name [list $gate $core_mux $divider $cfg_cell u_clk/u_fe_clk_mux.u_cell] {
    lappend clock_cells [list $name [[[$block findInst $name] getMaster] getName]]
}
set nets {}
foreach name [list $core_mux $cfg_cell u_clk/u_fe_clk_mux.u_cell] {
    lappend nets [[[$block findInst $name] findITerm Y] getNet]
}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[$term isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            lappend clock_cells [list [$inst getName] $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set other [lsearch -all -inline -not -glob -index 1 $clock_cells *_SL]
line ""
line "clock cells [llength $clock_cells], not SLVT [llength $other]"
foreach entry $other {
    line "  [join $entry { }]"
}
close $report
