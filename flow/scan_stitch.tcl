set block [ord::get_db_block]
set excluded $::env(SCAN_EXCLUDE)

proc scan_excluded {name} {
    foreach pattern $::excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the cell or port that starts the tree, and counts the inversions.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[info exists ::root_of([$net getName])]} {
            lassign $::root_of([$net getName]) root parity
            return [list $root [expr {$parity ^ $inverted}]]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list [[lindex [$net getBTerms] 0] getName] $inverted]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [list [$driver getName] $inverted]
        }
    }
    error "scan: clock pin [[$iterm getInst] getName]/CLK has no driver"
}

proc port_index {name prefix} {
    if {[regexp "^${prefix}\\\\?\\\[(\\d+)\\\\?\\\]\$" $name -> index]} {
        return $index
    }
    return -1
}

# FLOPS
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master]} {
        # Synchronizer first stages are named sync_q1 in their wrappers.
        if {[scan_excluded $name] || [string match *sync_q1* $name] || [string match u_clk/* $name]} {
            error "scan: $name is a scan flop but must stay off the chains"
        }
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set clock [$inst findITerm CLK]
        lassign [clock_root $clock] root inverted
        set clock_net [[$clock getNet] getName]
        set ::root_of($clock_net) [list $root $inverted]
        # A falling-edge flop would need its own place in the chain, and the RTL
        # keeps every falling-edge register inside the clock unit.
        if {[string match SDFL* $master] || $inverted} {
            error "scan: $name is clocked on the falling edge"
        }
        lappend flops [list $inst $x $y $root]
    } elseif {[string match DFF* $master]} {
        if {![scan_excluded $name]} {
            lappend plain $name
        }
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] plain flops are neither swapped nor excluded, first [lrange $plain 0 4]"
}

# STRIPS
# Each chain takes a vertical strip of the core. The strips are cut by count,
# not by width, so chain lengths differ by one flop at most.
set chain_count 8
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan: only $flop_count scan flops"
}
set flops [lsort -real -index 1 $flops]
set strips {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    lappend strips [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
}

# Orders one group of flops up the west half of its span and down the east
# half, in rows whose height keeps the expected wire length small. Both ends
# of the group then lie low, towards the test pins on the south edge.
proc u_order {group} {
    if {[llength $group] < 3} {
        return [lsort -real -index 2 $group]
    }
    set xs [lsort -real [lmap flop $group {lindex $flop 1}]]
    set ys [lsort -real [lmap flop $group {lindex $flop 2}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0) / 2}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set row [expr {max(sqrt(3.0 * $width * $height / [llength $group] * 2), 0.27)}]
    set bottom [lindex $ys 0]

    set west {}
    set east {}
    foreach flop $group {
        set band [expr {int(([lindex $flop 2] - $bottom) / $row)}]
        if {[lindex $flop 1] < $middle} {
            lappend west [list $band {*}$flop]
        } else {
            lappend east [list $band {*}$flop]
        }
    }
    set order {}
    foreach half [list $west $east] direction {increasing decreasing} {
        set bands [lsort -integer -$direction -unique [lmap flop $half {lindex $flop 0}]]
        set turn 0
        foreach band $bands {
            set members [lsearch -all -inline -integer -index 0 $half $band]
            set sense [expr {($turn % 2) ? "decreasing" : "increasing"}]
            foreach flop [lsort -real -$sense -index 2 $members] {
                lappend order [lrange $flop 1 end]
            }
            incr turn
        }
    }
    return $order
}

# ORDER
# Flops of one clock tree stay together inside a strip, largest group first,
# so the chain changes tree once for each further tree in the strip.
set chains {}
foreach strip $strips {
    set groups {}
    foreach root [lsort -unique [lmap flop $strip {lindex $flop 3}]] {
        set members [lsearch -all -inline -exact -index 3 $strip $root]
        lappend groups [list [llength $members] $members]
    }
    set order {}
    foreach group [lsort -integer -decreasing -index 0 $groups] {
        lappend order {*}[u_order [lindex $group 1]]
    }
    lappend chains $order
}

# SCAN PORTS
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[set index [port_index $name scan_in]] >= 0} {
        set scan_in($index) $bterm
    }
    if {[set index [port_index $name scan_out]] >= 0} {
        set scan_out($index) $bterm
    }
}

# The outputs are tied low in the RTL. Each is taken off the tie net, and a
# tie left without loads is removed. A tie net that still carries the port's
# name is renamed, so the written netlist has no wire named like a port.
set ties_removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists scan_in($chain)] || ![info exists scan_out($chain)]} {
        error "scan: port scan_in or scan_out of chain $chain is missing"
    }
    set net [$scan_out($chain) getNet]
    if {$net eq "NULL"} {
        continue
    }
    $scan_out($chain) disconnect
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
        foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
                incr ties_removed
            }
        }
        odb::dbNet_destroy $net
    } elseif {[$net getName] eq [$scan_out($chain) getName]} {
        $net rename "scan_tie_lo_$chain"
    }
}

# STITCHING
# A lockup latch is put where the chain passes to another clock tree. It is
# clocked by the source flop and open while that clock is low, so the next
# tree captures data that is held for half a cycle after the source edge.
set db [ord::get_db]
set table [open $::env(BUILD)/scan_chains.txt w]
puts $table [join {chain position instance cell kind inverting clock x_um y_um} \t]
set lockups 0
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [$scan_in($chain) getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in($chain) getName]]
        $scan_in($chain) connect $net
    }
    set position 0
    set previous ""
    set chain_lockups 0
    foreach flop [lindex $chains $chain] {
        lassign $flop inst x y root
        if {$previous ne ""} {
            lassign $previous source source_x source_y source_root
            if {$source_root ne $root} {
                set vt [lindex [split [[$source getMaster] getName] _] end]
                set latch_name "scan_lockup_${chain}_$chain_lockups"
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $latch_name]
                set latch_x [expr {($source_x + $x) / 2}]
                set latch_y [expr {($source_y + $y) / 2}]
                $latch setLocation [ord::microns_to_dbu $latch_x] [ord::microns_to_dbu $latch_y]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
                set net [odb::dbNet_create $block ${latch_name}_q]
                [$latch findITerm Q] connect $net
                puts $table [join [list $chain $position $latch_name [[$latch getMaster] getName] lockup 0 $source_root \
                    [format %.3f $latch_x] [format %.3f $latch_y]] \t]
                incr position
                incr chain_lockups
            }
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        puts $table [join [list $chain $position [$inst getName] [[$inst getMaster] getName] flop 1 $root \
            [format %.3f $x] [format %.3f $y]] \t]
        incr position
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
            [$inst findITerm QN] connect $net
        }
        set previous $flop
    }
    $scan_out($chain) connect $net
    incr lockups $chain_lockups
    lappend summary [list $chain [llength [lindex $chains $chain]] $chain_lockups [expr {[llength [lindex $chains $chain]] % 2}]]
}
close $table

# SCAN ENABLE
# The flop swap joins SE already. This repeats it for every scan flop and
# clock gate, in case a later step replaced one.
set scan_enable [[$block findBTerm scan_en] getNet]
set enables_joined 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match SDF* $master] || [string match ICG* $master]) || [scan_excluded [$inst getName]]} {
        continue
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
        $pin disconnect
        $pin connect $scan_enable
        incr enables_joined
    }
}

# REPORT
set lengths [lmap entry $summary {lindex $entry 1}]
set report [open $::env(REPORTS)/scan_stitch.txt w]
puts $report "chains $chain_count"
puts $report "scan_flops $flop_count"
puts $report "shortest [tcl::mathfunc::min {*}$lengths]"
puts $report "longest [tcl::mathfunc::max {*}$lengths]"
puts $report "lockup_latches $lockups"
puts $report "clock_gates $gates"
puts $report "enables_joined $enables_joined"
puts $report "ties_removed $ties_removed"
puts $report ""
puts $report [join {chain flops lockups inverting} \t]
foreach entry $summary {
    puts $report [join $entry \t]
}
close $report
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
