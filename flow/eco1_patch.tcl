source flow/settings.tcl

# From the release database (ECO_START) and the cones of flow/eco1_cone.tcl
# (ECO_CONE) to the patched and placed database (5_eco1_patch), with
# the nets whose pins changed listed in ECO_NETS, and the cells and nets that
# it deletes in ECO_REMOVED and ECO_REMOVED_NETS. Start cells keep their
# places; only fill under the new cells is taken out. The new cells alone
# are sized up where their nets are long; start cells are untouched.
read_db $::env(ECO_START)
source $::env(ECO_CONE)
set block [ord::get_db_block]
set db [ord::get_db]
array set start_inst {}
foreach inst [$block getInsts] {
    set start_inst([$inst getName]) 1
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_kept_master {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILLER|TAP)} [$master getName]]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc local_name {name} {
    return [string trim [lindex [split $name /] end] _]
}

proc unit_name {name} {
    set parts [split $name /]
    if {[llength $parts] > 1} {
        return "[lindex $parts 0]/"
    }
    return ""
}

# LEAF NETS
# A leaf is found by its driver's name and pin, since net names differ
# between the two netlists. An input port is taken after its input buffer,
# so that the port's load does not change.
array set db_net {}
array set fixed_point {}
foreach leaf $eco_leaves {
    lassign $leaf new_net kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
            set buffer [[lindex $sinks 0] getInst]
            set net [lindex [output_nets $buffer] 0]
            set fixed_point($new_net) [center $buffer]
        } else {
            set box [$bterm getBBox]
            set fixed_point($new_net) [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "leaf $name is not in the start database"
        }
        set net [[$inst findITerm $pin] getNet]
        set fixed_point($new_net) [center $inst]
    }
    set db_net($new_net) $net
}

# NEW CELLS
# New cells and nets take the unit's prefix and eco1_ with the synthesized
# number, so that they stay with their unit in every report.
set new_cells {}
array set cell_pins {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst_name "[unit_name $name]eco1_[local_name $name]"
    if {[$block findInst $inst_name] ne "NULL"} {
        error "$inst_name exists in the start database"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin new_net} $pins {
        if {![info exists db_net($new_net)]} {
            set net_name "[unit_name $new_net]eco1_n[local_name $new_net]"
            if {[$block findNet $net_name] ne "NULL"} {
                error "$net_name exists in the start database"
            }
            set db_net($new_net) [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $db_net($new_net)
        lappend cell_pins($inst_name) $new_net
    }
    lappend new_cells $inst
    set is_new($inst_name) 1
}
puts "eco patch: [llength $new_cells] cells added"

# REGISTER INPUTS
array set changed {}
set old_nets {}
foreach root $eco_roots {
    lassign $root register new_net
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "changed register $register is not in the start database"
    }
    set iterm [$inst findITerm D]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $db_net($new_net)
    set fixed_point(register:$register) [center $inst]
}

# DEAD GATES
# Gates whose outputs no longer reach a load are removed, back to the
# registers. A net that keeps some loads lost one and is routed again.
set removed {}
set removed_nets {}
set queue $old_nets
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[load_count $net]} {
        set changed($name) 1
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_kept_master [$inst getMaster]] || [$inst isDoNotTouch]} {
            set changed($name) 1
            continue
        }
        set live 0
        foreach output [output_nets $inst] {
            if {[load_count $output]} {
                set live 1
            }
        }
        if {$live} {
            set changed($name) 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    unset -nocomplain changed($name)
    lappend removed_nets $name
    odb::dbNet_destroy $net
}
puts "eco patch: [llength $removed] cells removed"
foreach name [array names changed] {
    if {[$block findNet $name] eq "NULL"} {
        unset changed($name)
    }
}

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, with the
# leaves and registers fixed, and the detailed placer then puts it on the
# nearest free sites with every other cell locked.
array set point {}
array set net_members {}
foreach inst $new_cells {
    if {[info exists cell_pins([$inst getName])]} {
        foreach new_net $cell_pins([$inst getName]) {
            lappend net_members($new_net) [$inst getName]
        }
    }
}
foreach root $eco_roots {
    lassign $root register new_net
    lappend net_members($new_net) register:$register
    set point(register:$register) $fixed_point(register:$register)
}
foreach new_net [array names fixed_point] {
    if {[info exists net_members($new_net)]} {
        lappend net_members($new_net) leaf:$new_net
        set point(leaf:$new_net) $fixed_point($new_net)
    }
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach key [array names point] {
    lassign $point($key) x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
foreach inst $new_cells {
    set point([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set step 0} {$step < 50} {incr step} {
    foreach inst $new_cells {
        set name [$inst getName]
        if {![info exists cell_pins($name)]} {
            continue
        }
        set x 0.0
        set y 0.0
        set weight 0
        foreach new_net $cell_pins($name) {
            foreach member $net_members($new_net) {
                if {$member ne $name} {
                    lassign $point($member) member_x member_y
                    set x [expr {$x + $member_x}]
                    set y [expr {$y + $member_y}]
                    incr weight
                }
            }
        }
        if {$weight} {
            set point($name) [list [expr {$x / $weight}] [expr {$y / $weight}]]
        }
    }
}

# LEAF BUFFERS
# A leaf net whose new loads lie more than ECO_LEAF_REACH um from its driver
# feeds them through one new buffer placed at the driver, so that the start
# net gains one pin and no long wire. In the first build without them, the
# new loads on u_clk/core_off's output took the start path to fft_sym_start
# 20.1 ps past its limit. A leaf whose new loads lie near its driver keeps
# them, since a buffer would only add a cell and a net.
set leaf_buffer_master [$db findMaster $::env(ECO_LEAF_BUFFER)]
set leaf_reach [expr {$::env(ECO_LEAF_REACH) * [$block getDefUnits]}]
set leaf_count 0
set leaf_kept 0
foreach leaf $eco_leaves {
    set new_net [lindex $leaf 0]
    set net $db_net($new_net)
    set sinks {}
    set reach 0
    lassign $fixed_point($new_net) leaf_x leaf_y
    foreach iterm [$net getITerms] {
        set sink_name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [info exists is_new($sink_name)]} {
            lappend sinks $iterm
            lassign $point($sink_name) sink_x sink_y
            set reach [expr {max($reach, abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y))}]
        }
    }
    if {![llength $sinks]} {
        continue
    }
    if {$reach <= $leaf_reach} {
        incr leaf_kept
        continue
    }
    incr leaf_count
    set driver [driver_of $net]
    set unit [expr {$driver eq "" ? "" : [unit_name [[$driver getInst] getName]]}]
    set name "${unit}eco1_leaf$leaf_count"
    set buffer [odb::dbInst_create $block $leaf_buffer_master $name]
    set buffered [odb::dbNet_create $block "${unit}eco1_nleaf$leaf_count"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $buffered
    }
    set is_new($name) 1
    lappend new_cells $buffer
    set point($name) $fixed_point($new_net)
    puts [format "eco patch: leaf %s buffered, new loads up to %.1f um away" [$net getName] [expr {$reach / [$block getDefUnits]}]]
}
puts "eco patch: $leaf_count leaf buffers, $leaf_kept leaves with their new loads within $::env(ECO_LEAF_REACH) um"

# Every fill cell is taken out for the placement and the repair, and each
# one that no new cell covers is put back under its own name afterwards.
set core [$block getCoreArea]
foreach inst $new_cells {
    lassign $point([$inst getName]) x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set fill_removed {}
set locked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        lappend fill_removed [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco patch: [llength $fill_removed] fill cells taken out"
detailed_placement

# DRIVE OF THE NEW CELLS
# Synthesis mapped the cones for short wires, but their cells now drive
# nets across the die. Every new cell whose output net spans more than
# ECO_LONG_NET um takes the strongest cell of its family up to x4, with the
# same pins. In the first build the path from u_clk/cfg_phase to
# u_ingress0/ovf_count[8] missed setup by 36.5 ps at sign-off, most of it in
# x1 cells with 190 to 300 ps of slew on such nets.
set long_net [expr {$::env(ECO_LONG_NET) * [$block getDefUnits]}]
set upsized 0
foreach inst $new_cells {
    set master [$inst getMaster]
    if {![regexp {^([A-Z0-9]+)x[0-9a-z]+_ASAP7_75t_([A-Z]+)$} [$master getName] -> family vt]} {
        continue
    }
    set span 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set x0 inf
        set y0 inf
        set x1 -inf
        set y1 -inf
        foreach pin [[$iterm getNet] getITerms] {
            set box [[$pin getInst] getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set span [expr {max($span, ($x1 - $x0) + ($y1 - $y0))}]
    }
    if {$span <= $long_net} {
        continue
    }
    set best ""
    set best_area [expr {[$master getWidth] * [$master getHeight]}]
    foreach library [$db getLibs] {
        foreach candidate [$library getMasters] {
            if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> size] || $size > 4} {
                continue
            }
            set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
            if {$area > $best_area && [llength [$candidate getMTerms]] == [llength [$master getMTerms]]} {
                set best $candidate
                set best_area $area
            }
        }
    }
    if {$best ne ""} {
        $inst swapMaster $best
        incr upsized
    }
}
puts "eco patch: $upsized new cells on nets over $::env(ECO_LONG_NET) um take the strongest cell of their family"
detailed_placement

# SITES CLEAR OF HELD WIRES
# The router cannot move a held wire away from a new pin, so each held net
# whose metal covers a new cell's pins is routed again. In the first build
# 243 held nets lay over new pins, and in attempt 1, with larger cells, 328.
# scripts/eco_sites.py moves each new cell within a few microns to the
# nearest free site where its pins cover no further held net. The nets that
# lose their wires anyway are not held, so they do not count.
set sites_def $::env(BUILD)/5_eco1_sites.def
set sites_nets $::env(BUILD)/5_eco1_sites_nets.txt
set sites_moves $::env(BUILD)/5_eco1_sites_moves.txt
array set unheld [array get changed]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            set unheld([[$iterm getNet] getName]) 1
        }
    }
}
set file [open $sites_nets w]
foreach name [lsort [array names unheld]] {
    puts $file $name
}
close $file
write_def $sites_def
exec python3 scripts/eco_sites.py $sites_def $sites_nets eco1_ $sites_moves >@ stdout 2>@ stderr
set file [open $sites_moves r]
set moved 0
while {[gets $file line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![info exists is_new($name)]} {
        error "eco sites moves $name, which is no new cell"
    }
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    incr moved
}
close $file
file delete $sites_def
puts "eco patch: $moved new cells moved to sites clear of held wires"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# FILL BACK
set dbu [$block getDefUnits]
set bin [expr {20 * $dbu}]
array set bins {}
foreach inst $new_cells {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            lappend bins($bx,$by) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set fill_back 0
foreach filler $fill_removed {
    lassign $filler name master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach key [list "[expr {$x / $bin}],[expr {$y / $bin}]" "[expr {$x1 / $bin}],[expr {$y / $bin}]"] {
        if {![info exists bins($key)]} {
            continue
        }
        foreach box $bins($key) {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $x && $bx0 < $x1 && $by1 > $y && $by0 < $y1} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr fill_back
    }
}
puts "eco patch: [expr {[llength $fill_removed] - $fill_back}] fill cells under new cells"

check_placement -verbose

# LEAF TAPS
# A leaf that feeds a buffer tree is taken from the tree's net whose driver
# is nearest to the new cell, so that the tree's root keeps its load.
proc tree_nets {net} {
    global is_new
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] && ![info exists is_new([[$iterm getInst] getName])]} {
            foreach output [output_nets [$iterm getInst]] {
                lappend nets {*}[tree_nets $output]
            }
        }
    }
    return $nets
}

set taps 0
foreach leaf $eco_leaves {
    set root $db_net([lindex $leaf 0])
    set candidates [tree_nets $root]
    if {[llength $candidates] < 2} {
        continue
    }
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![info exists is_new([$inst getName])]} {
            continue
        }
        lassign [center $inst] x y
        set best $root
        set best_distance inf
        foreach net $candidates {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            lassign [center [$driver getInst]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne $root} {
            $iterm disconnect
            $iterm connect $best
            incr taps
        }
    }
}
puts "eco patch: $taps inputs taken from buffer trees"

# CHANGED NETS
# Every net on a new cell, and every net that lost a pin, loses its wires
# and is routed again; every other net keeps its wires.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set changed([$net getName]) 1
        }
    }
}
set file [open $::env(ECO_NETS) w]
foreach name [lsort [array names changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $file $name
}
close $file
puts "eco patch: [array size changed] nets to route"

set file [open $::env(ECO_REMOVED) w]
foreach name $removed {
    puts $file $name
}
close $file
set file [open $::env(ECO_REMOVED_NETS) w]
foreach name $removed_nets {
    puts $file $name
}
close $file

write_stage 5_eco1_patch
