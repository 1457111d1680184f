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
#
# A gate with eight or more registers drives the root of a tree of its own,
# and gets the three-times drive before the tree is built, so that the tree
# builder balances against its real delay. On the release-2 layout the ICGx1
# u_ctx/_8297_ took 66 ps at SS into its tree's 40 um root net, and its
# registers were the latest clk_core sinks (342.1 ps, skew 89.2 ps).
set swapped 0
set gates_sized 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base]} {
        set output [[$inst findITerm GCLK] getNet]
        if {![string match u_clk/* [$inst getName]] && [regexp {^ICGx[12]$} $base]
                && $output ne "NULL" && [$output getITermCount] > 8} {
            set base ICGx3
            incr gates_sized
        }
        if {[[$inst getMaster] getName] ne "${base}_ASAP7_75t_SL"} {
            $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
            incr swapped
        }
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

# ROOTS STAY IN THE CLOCK UNIT
# The tree builder moves the driver of each root net to the centre of its
# sinks, which would pull the clk_core mux and the clk_cfg and clk_fe test
# muxes out of the clock cluster and leave the mux gates driving the long
# wire. They are held where placement put them while the trees are built,
# and the clk_core mux gets the OR3 of four times drive for the wire to the
# tree root.
set roots [lmap name [list $core_mux $cfg_cell $fe_mux] {find_inst $name}]
foreach inst $roots {
    $inst setPlacementStatus FIRM
}
[find_inst $core_mux] swapMaster [$db findMaster OR3x4_ASAP7_75t_SL]

# SOURCE PIN NETS
# Each source pin also clocks its controller's flops in the clock unit. They
# get a buffer of their own, so that each mux gate sees the pin alone and the
# flops hang on a tree, as every register must.
foreach {pin gate} {clk_a u_clk/u_a_gate.u_cell clk_b u_clk/u_b_gate.u_cell} {
    set pin_net [[$block findBTerm $pin] getNet]
    set gate_clock [[find_inst $gate] findITerm CLK]
    set controller {}
    foreach iterm [$pin_net getITerms] {
        if {$iterm ne $gate_clock} {
            lappend controller $iterm
        }
    }
    if {![llength $controller]} {
        error "clock tree: $pin clocks no controller flop"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $controller {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set controller_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] u_clk/${pin}_control_buf]
    $controller_buffer setLocation [expr {$sum_x / [llength $controller]}] [expr {$sum_y / [llength $controller]}]
    $controller_buffer setPlacementStatus PLACED
    set controller_net [odb::dbNet_create $block u_clk/${pin}_control]
    $controller_net setSigType CLOCK
    [$controller_buffer findITerm A] connect $pin_net
    [$controller_buffer findITerm Y] connect $controller_net
    foreach iterm $controller {
        $iterm disconnect
        $iterm connect $controller_net
    }
    puts "clock tree: $pin drives [llength $controller] controller pins through u_clk/${pin}_control_buf"
}

# TREES
# BUFx12 on the root and the trunk. Each BUFx16f leaf takes up to 30 sinks
# within 40 um, and the clock gates are grouped by ten, so the trunk needs
# fewer levels. A leaf 56 um across gave 84 ps of slew at TT against 60 on
# the u_ctx context registers, which spread along the stores.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -tree_buf $::env(CLOCK_ROOT_BUFFER) \
    -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_enable -apply_ndr none \
    -sink_clustering_buffer BUFx16f_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
    -macro_clustering_size 10 -macro_clustering_max_diameter 80

$divider_clock connect [[[find_inst $core_mux] findITerm Y] getNet]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a BUFx16f of its own beside the pin, because the
# pin is 25 fF. The buffer is driven by the nearest net one level above the
# register leaves, at the depth of most such nets, that no other macro uses.
# The macro is then clocked one leaf stage after that net, as the registers
# around it are, and the wire along the macro edge slows no other leaf.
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

proc input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return ""
}

proc net_depth {net} {
    set depth 0
    while {[set net [input_net $net]] ne ""} {
        incr depth
    }
    return $depth
}

set sram_buffer BUFx16f_ASAP7_75t_SL
set hung {}
set used {}
foreach entry $held {
    lassign $entry iterm root
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set feeders {}
    foreach leaf [tree_leaves $root] {
        set feeder [input_net $leaf]
        if {$feeder ne "" && [lsearch -exact $feeders $feeder] < 0} {
            lappend feeders $feeder
        }
    }
    set depths [dict create]
    foreach feeder $feeders {
        dict lappend depths [net_depth $feeder] $feeder
    }
    set common ""
    dict for {depth nets} $depths {
        if {$common eq "" || [llength $nets] > [llength [dict get $depths $common]]} {
            set common $depth
        }
    }
    set feeders [dict get $depths $common]
    set unused [lmap feeder $feeders {expr {[lsearch -exact $used $feeder] < 0 ? $feeder : [continue]}}]
    if {[llength $unused]} {
        set feeders $unused
    }
    set parent $root
    set best_distance inf
    foreach feeder $feeders {
        lassign [driver_location $feeder] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set parent $feeder
            set best_distance $distance
        }
    }
    lappend used $parent
    set index [llength $hung]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] clkbuf_sram_$index]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend hung [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$parent getName] \
        [format %.1f [ord::dbu_to_microns $best_distance]]]
}

# WIDE LEAVES
# Below a clock gate the tree builder builds an H-tree of BUFx12 leaves
# without the 40 um cluster bound. On the release-2 layout the clock pins of
# one such leaf of the u_ctx gate _8298_ reached 80.95 ps of slew at TT
# against 60: its twelve registers lay within 4 um, and its buffer stood at
# the H-tree's branch point 40 um east of them. A BUFx12 leaf whose
# registers span more than 30 um (width plus height) is split at the widest
# gap along its longer side: the far group gets a BUFx12 of its own beside
# it, fed from the same net, and the leaf's buffer moves to the centre of
# the near group. Each group is split again while it is still too wide. A
# leaf's buffer more than 10 um from the centre of its registers is moved to
# it.
set leaf_span [ord::microns_to_dbu 30.0]
set leaf_buffer BUFx12_ASAP7_75t_SL
set leaf_move [ord::microns_to_dbu 10.0]
set split {}
set moved {}
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        # The tree builder's dummy loads stay with the leaf's own buffer.
        if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
            continue
        }
        if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend sinks $iterm
    }
    return $sinks
}
proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}
set pending {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [[$inst getMaster] getName] eq $leaf_buffer} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [leaf_sinks $net]] > 1} {
            lappend pending $inst
        }
    }
}
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$inst findITerm Y] getNet]
    set sinks [leaf_sinks $net]
    set points {}
    foreach iterm $sinks {
        lappend points [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $leaf_span} {
        # The H-tree places a leaf's buffer at its branch point, which can
        # lie far from its registers: the leaf clknet_4_0__leaf_u_ctx/_3968_
        # of the release-2 layout had its twelve registers within 4 um and
        # its buffer 40 um east of them. The buffer moves to their centre,
        # with its dummy load, and the wire moves above it, where it
        # drives buffer inputs only.
        lassign [centre $sinks] x y
        lassign [$inst getLocation] bx by
        if {abs($bx - $x) + abs($by - $y) > $leaf_move} {
            $inst setLocation $x $y
            foreach iterm [$net getITerms] {
                if {[string match clkload* [[$iterm getInst] getName]]} {
                    [$iterm getInst] setLocation $x $y
                }
            }
            lappend moved [list [$net getName] [llength $sinks] \
                [format %.1f [ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]]]]
        }
        continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $points]} {incr i} {
        set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    set near [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
    set far [lmap point [lrange $points $cut end] {lindex $point 0}]
    set index [llength $split]
    set clone [odb::dbInst_create $block [$db findMaster $leaf_buffer] clkbuf_split_$index]
    $clone setLocation {*}[centre $far]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block clknet_split_$index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $clone_net
    }
    $inst setLocation {*}[centre $near]
    lappend split [list [$net getName] [llength $near] [llength $far] \
        [format %.1f [ord::dbu_to_microns [expr {$width + $height}]]]]
    lappend pending $inst $clone
}

# BRANCH BUFFERS AT THEIR LOADS
# Below a clock gate the H-tree puts its branch buffers at the branch
# points, and a branch whose leaves lie in one far group is driven from
# there over the whole distance. On closure run 10 the gate u_ctx/_8298_
# stood 41 um east of half its registers; its branch buffer
# clkbuf_2_0_0_u_ctx/_3968_ stayed beside it and drove its five leaf
# buffers, all in the west group, over 41 um, with 93 ps of slew at their
# inputs at SS on the routed database. A branch buffer below a clock gate
# that drives only buffers, and stands more than 10 um from their centre,
# moves to it; the long wire is then driven once, into one input.
#
# Off by default (CLOCK_BRANCH_MOVE = 0 in the Makefile): in closure run 11
# these moves and the dummy-load moves below took clk_core insertion from
# 346.1 to 323.9 ps and skew from 65.3 to 43.8 ps at SS on the final
# database, but the run missed hold by 0.034 ps on one SRAM input, so the
# flow of closure run 10, which signs off, stays the default.
set branches {}
set dummies {}
if {$::env(CLOCK_BRANCH_MOVE)} {
    set branches {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_u_* [$inst getName]] || [[$inst getMaster] getName] ne $leaf_buffer} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {[llength $loads] < 2} {
            continue
        }
        lassign [centre $loads] x y
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance > $leaf_move} {
            $inst setLocation $x $y
            lappend branches [list [$inst getName] [llength $loads] \
                [format %.1f [ord::dbu_to_microns $distance]]]
        }
    }

    # DUMMY LOADS BESIDE THEIR DRIVER
    # The tree builder places each dummy load at its driver, but a leaf split
    # above moves the leaf's buffer to its near group and leaves the dummy load
    # at the H-tree branch point. On closure run 10 the dummy loads clkload145
    # and clkload148 stood 50.3 and 41.0 um from their u_ctx leaf buffers, and
    # the registers of clkbuf_4_2__f_u_ctx/_3968_ were the latest clk_core sinks
    # (346.1 ps at SS in func_b, against 350), 69 ps behind the leaf's parent.
    # Every dummy load more than 10 um from its driver moves beside it.
    set dummy_move [ord::microns_to_dbu 10.0]
    set dummies {}
    foreach inst [$block getInsts] {
        if {![string match clkload* [$inst getName]]} {
            continue
        }
        set driver ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                foreach term [[$iterm getNet] getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver [$term getInst]
                    }
                }
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $dummy_move} {
            $inst setLocation $dx $dy
            lappend dummies [list [$inst getName] [$driver getName] \
                [format %.1f [ord::dbu_to_microns $distance]]]
        }
    }
}

# DELAY BUFFER TRIM
# The tree builder pads every branch to the slowest branch's mean arrival,
# and a chain of its delay buffers comes out slower than it estimates, so
# the latest sinks are those behind three or four of them. Delay buffers
# are taken out again, each time the one ahead of most of the sinks within
# 10 ps of the latest clk_core sink, while the spread of all register and
# SRAM clock pins stays within the skew goal.
set skew_goal 65.0 ;# ps from the tree root, no derate, against the 80 ps target
set band 10.0 ;# ps

proc clock_cone {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                set output [$term getNet]
            }
        }
        if {[regexp {^(BUF|ICG|INV|CKINV)} [[$inst getMaster] getName]]} {
            if {$output ne "" && $output ne "NULL"} {
                lappend sinks {*}[clock_cone $output]
            }
        } else {
            lappend sinks [pin_name $iterm]
        }
    }
    return $sinks
}

proc pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set core_root [[find_inst $core_mux] findITerm Y]
set macro_pins {}
foreach entry $held {
    lassign $entry iterm root
    if {$root eq [$core_root getNet]} {
        lappend macro_pins [pin_name $iterm] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

set_propagated_clock [all_clocks]
set trimmed {}
while {1} {
    estimate_parasitics -placement
    set arrival [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match ICG* [get_property $cell ref_name]] && [get_full_name $cell] ne $divider} {
            dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    foreach {name escaped} $macro_pins {
        dict set arrival $name [get_property [get_pins $escaped] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set best ""
    set best_count 0
    foreach inst [$block getInsts] {
        if {![string match *delaybuf_*_clk_core [$inst getName]]} {
            continue
        }
        set cone [dict create]
        foreach sink [clock_cone [[$inst findITerm Y] getNet]] {
            if {[dict exists $arrival $sink]} {
                dict set cone $sink 1
            }
        }
        if {![dict size $cone]} {
            continue
        }
        set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
            - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
        set low inf
        set high -inf
        set count 0
        dict for {sink time} $arrival {
            if {[dict exists $cone $sink]} {
                if {$time > $latest - $band} {
                    incr count
                }
                set time [expr {$time - $delay}]
            }
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
        }
        if {$count > $best_count && $high - $low <= $skew_goal} {
            set best $inst
            set best_count $count
        }
    }
    if {$best eq ""} {
        break
    }
    set input [[$best findITerm A] getNet]
    set output [[$best findITerm Y] getNet]
    lappend trimmed [list [$best getName] [format %.1f $latest] $best_count]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $best
    odb::dbNet_destroy $output
}

# GATED BRANCH BALANCE
# The tree builder hangs each clock gate from the trunk's leaves and builds
# the gate's own tree below it, so a gate with a deep tree clocks its
# registers late. On the release-1 database one u_ctx gate, an ICGx1 with
# 48 ps of delay at FF, clocked its registers 34 ps after the clk_core mean
# in shift at FF (30 ps in func_a at SS), and the paths into them from the
# trunk's registers missed hold by up to 59.8 ps. A gate whose registers are
# more than the band late is first given the three-times drive, and if
# still late it is hung one level higher in the tree, provided its
# registers then stay within the band of the mean on the early side.
#
# A raised gate loads its new parent net, which slows every branch on it.
# On the placement of release run 6 the raises fed on each other: 231 of
# them put 71 gates on the root buffer's net, and 42 clock pins broke the
# 320 ps slew limit. On release run 7's placement the eight raises of one
# round, two of them onto one net, left the four u_ctx gates later than
# before, while u_ctx/_8512_ raised alone clocked its registers 28 ps
# earlier. So the loop sizes all late ICGx1 and ICGx2 gates in one step and
# then raises one gate a step, the latest first, never onto the root
# buffer's net (clknet_0_<clock>, the builder's name). A step after which
# the gate's registers are not earlier, or the register arrivals spread
# wider, is undone, and that gate is not tried again.
set gate_band 15.0 ;# ps
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set balanced {}
proc register_arrivals {} {
    set arrival [dict create]
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match ICG* [get_property $cell ref_name]] && [get_full_name $cell] ne $::divider} {
            dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrival
}
proc gate_times {inst arrival} {
    set times {}
    foreach sink [clock_cone [[$inst findITerm GCLK] getNet]] {
        if {[dict exists $arrival $sink]} {
            lappend times [dict get $arrival $sink]
        }
    }
    return $times
}
proc spread {arrival} {
    set values [dict values $arrival]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set frozen [dict create]
set sizing 1
set step_change {}
set last_spread inf
for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set arrival [register_arrivals]
    set now_spread [spread $arrival]

    # JUDGE THE LAST STEP
    if {[llength $step_change]} {
        lassign $step_change kind changes before
        set undo [expr {$now_spread > $last_spread + 0.5}]
        if {$kind eq "raised" && !$undo} {
            lassign [lindex $changes 0] inst old
            set times [gate_times $inst $arrival]
            set undo [expr {[tcl::mathop::+ {*}$times] / [llength $times] >= $before}]
        }
        set step_change {}
        if {$undo} {
            foreach change $changes {
                lassign $change inst old
                if {$kind eq "sized"} {
                    $inst swapMaster $old
                    set sizing 0
                } else {
                    set clock_pin [$inst findITerm CLK]
                    $clock_pin disconnect
                    $clock_pin connect $old
                    dict set frozen [$inst getName] 1
                }
                lappend balanced [list [$inst getName] undone $kind [format %.1f $now_spread] [format %.1f $last_spread]]
            }
            continue
        }
    }
    set last_spread $now_spread

    # LATE GATES
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
    set to_size {}
    set best ""
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] || [string match u_clk/* [$inst getName]]} {
            continue
        }
        set times [gate_times $inst $arrival]
        if {![llength $times]} {
            continue
        }
        set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set late [expr {$average - $mean}]
        set earliest [expr {[tcl::mathfunc::min {*}$times] - $mean}]
        if {$late <= $gate_band} {
            continue
        }
        if {[regexp {^ICGx[12]_} $master]} {
            if {$sizing} {
                lappend to_size [list $inst $late]
            }
            continue
        }
        if {[dict exists $frozen [$inst getName]] || ($best ne "" && $late <= [lindex $best 1])} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set parent [input_net [$clock_pin getNet]]
        if {$parent eq "" || [string match clknet_0_* [$parent getName]]} {
            continue
        }
        set driver ""
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set step [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] \
            - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        # Raised, every register of the gate moves earlier by the step, and
        # the earliest of them, not only their mean, must stay within the
        # band.
        if {$earliest - $step < -$gate_band} {
            continue
        }
        set best [list $inst $late $average $parent $step]
    }

    # SIZE, OR RAISE THE LATEST
    if {[llength $to_size]} {
        set changes {}
        foreach entry $to_size {
            lassign $entry inst late
            lappend changes [list $inst [$inst getMaster]]
            $inst swapMaster $gate_master
            lappend balanced [list [$inst getName] sized [format %.1f $late]]
        }
        set step_change [list sized $changes 0]
        continue
    }
    if {$best eq ""} {
        break
    }
    lassign $best inst late average parent step
    set clock_pin [$inst findITerm CLK]
    set step_change [list raised [list [list $inst [$clock_pin getNet]]] $average]
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend balanced [list [$inst getName] raised [format %.1f $late] [format %.1f $step]]
}
set gate_rounds $round

# SLVT DUMMY LOADS AND CLOCK OUTPUTS
# The tree builder takes its dummy loads from any Vt, and the port buffers of
# the forwarded clocks come from the first Vt. They go to SLVT like every
# other clock cell.
proc to_slvt {inst} {
    if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
        set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$slvt ne "NULL"} {
            $inst swapMaster $slvt
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]} {
        to_slvt $inst
    }
}
foreach port {clk_core_out clk_cfg_out} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            to_slvt [$iterm getInst]
        }
    }
}

# TRUNK RULE
# The nets driven by the root and trunk buffers get double spacing on the
# clock layers. Double width is not a legal width on ASAP7's M4 to M7, whose
# width tables jump from 0.024 to 0.12 um (M4, M5) and 0.032 to 0.16 um (M6,
# M7); the router left over a thousand markers on such wires.
set spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -spacing $spacings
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
foreach inst $roots {
    $inst setPlacementStatus PLACED
}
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
puts $report "clock_gates_sized_before_tree $gates_sized"
dict for {master count} $buffers {
    puts $report "buffers $master $count"
}
puts $report "clock_cells_not_slvt [llength $non_slvt] [lrange $non_slvt 0 9]"
puts $report "trunk_nets $trunk_nets"
foreach entry $hung {
    puts $report "sram_clock [join $entry { }]"
}
foreach entry $trimmed {
    puts $report "delay_buffer_removed [join $entry { }]"
}
puts $report "clock_gate_rounds $gate_rounds"
foreach entry $balanced {
    puts $report "clock_gate [join $entry { }]"
}
foreach entry $split {
    puts $report "leaf_split [join $entry { }]"
}
foreach entry $moved {
    puts $report "leaf_moved [join $entry { }]"
}
foreach entry $branches {
    puts $report "branch_moved [join $entry { }]"
}
foreach entry $dummies {
    puts $report "dummy_load_moved [join $entry { }]"
}
close $report
