source flow/settings.tcl

read_db $build/3_place.odb
set_parasitic_layers
dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]

set core_mux  u_clk/u_core_or.u_cell
set cfg_cell  u_clk/u_cfg_clk_mux.u_cell
set fe_mux    u_clk/u_fe_clk_mux.u_cell
set divider   u_clk/u_div_q

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock tree: no instance $name"
    }
    return $inst
}

# TREE CLOCKS
# Each tree is rooted at its mux output. The mux output carries clk_core from
# clk_a in one mode and from clk_b in the other, and two generated clocks on
# one pin stop the tree builder (CTS-0114). So the tree is built from plain
# clocks on the roots, and the mode constraints with their generated clocks
# are read only once the tree exists.
create_clock -name clk_core -period 941.18 [get_pins $core_mux/Y]
create_generated_clock -name clk_cfg -source [get_pins $core_mux/Y] -divide_by 2 [get_pins $cfg_cell/Y]
create_clock -name clk_fe_root -period 8138.0 [get_pins $fe_mux/Y]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SLVT CLOCK GATES
# Synthesis maps the core's clock gates on the first Vt. Every clock cell
# from the pin to the leaves is SLVT to keep the insertion delay in budget.
set swapped 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        incr swapped
    }
}

# PINS KEPT OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well away from their registers. Their clock pins are taken off now and
# joined to the register tree afterwards. The clk_cfg divider is taken off
# too and clocked from the clk_core root, so the clk_cfg tree starts early
# enough to match the clk_core insertion.
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend held [list $iterm $net]
            $iterm disconnect
        }
    }
}
set divider_clock [[find_inst $divider] findITerm CLK]
$divider_clock disconnect

# TREES
# BUFx12 on the root and the trunk, smaller SLVT buffers at the leaves.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -tree_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -balance_levels -apply_ndr none

$divider_clock connect [[[find_inst $core_mux] findITerm Y] getNet]

# SRAM CLOCK PINS
# Each SRAM clock pin goes on the register leaf net of its former tree whose
# buffer stands nearest to the pin, so that the SRAM is clocked with the
# registers around it.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {![string match ICG* $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    return {}
}

set hung {}
foreach entry $held {
    lassign $entry iterm root
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves $root] {
        set location [driver_location $leaf]
        if {![llength $location]} {
            continue
        }
        lassign $location x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $root
    }
    $iterm connect $best
    lappend hung [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$best getName] \
        [format %.1f [ord::dbu_to_microns $best_distance]]]
}

# TRUNK RULE
# The nets driven by the root and trunk buffers get double width and double
# spacing on the clock layers.
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths $name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
    lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [[$inst getMaster] getName] eq $::env(CLOCK_ROOT_BUFFER)} {
        assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
        incr trunk_nets
    }
}

# LEGALIZATION
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage 4_cts

# TREE REPORT
set buffers [dict create]
set non_slvt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        dict incr buffers $master
    }
    if {([string match clk* [$inst getName]] || [string match ICG* $master]) && ![string match *_SL $master]
        && ![string match TAP* $master]} {
        lappend non_slvt "[$inst getName] $master"
    }
}
set report [open $reports/4_cts_tree.txt w]
puts $report "clock_gates_to_slvt $swapped"
dict for {master count} $buffers {
    puts $report "buffers $master $count"
}
puts $report "clock_cells_not_slvt [llength $non_slvt] [lrange $non_slvt 0 9]"
puts $report "trunk_nets $trunk_nets"
foreach entry $hung {
    puts $report "sram_clock [join $entry { }]"
}
close $report
