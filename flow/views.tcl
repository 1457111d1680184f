source flow/settings.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS)
file mkdir $views

# NETLISTS
# Fill, taps and decap carry no logic, so the logical netlist leaves them out.
# The physical one keeps every cell and its supply pins.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "views: physical cells [join $physical {, }]"
write_verilog -include_pwr_gnd $views/bsr_physical.v
write_verilog -remove_cells $physical $views/bsr.v

# M7 BANDS
# The band obstructions in the database stand for the top's reservation. The
# block's own M7 shapes, listed one by one in an abstract without bloating,
# must keep out of every band.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set m7 [[ord::get_db_tech] findLayer M7]
set track [ord::dbu_to_microns [$m7 getPitch]]
set band_width [expr {$::env(M7_BAND_TRACKS) * $track}]
set band_pitch [expr {$::env(M7_BAND_PERIOD) * $track}]
set bands {}
for {set x 0.0} {$x < $die_width - 1e-6} {set x [expr {$x + $band_pitch}]} {
    lappend bands [list $x [expr {min($x + $band_width, $die_width)}]]
}

write_abstract_lef -bloat_factor 0 $views/bsr_shapes.lef
set channel [open $views/bsr_shapes.lef r]
set text [read $channel]
close $channel
file delete $views/bsr_shapes.lef
set obstructions [string range $text [string first "\n  OBS" $text] [string first "\nEND bsr" $text]]
set layer ""
set m7_shapes 0
set intruders {}
foreach line [split $obstructions \n] {
    if {[regexp {LAYER (\S+)} $line -> layer]} {
        continue
    }
    if {$layer ne "M7" || ![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x_low y_low x_high y_high]} {
        continue
    }
    incr m7_shapes
    foreach band $bands {
        lassign $band band_low band_high
        set is_band [expr {abs($x_low - $band_low) < 0.001 && abs($x_high - $band_high) < 0.001}]
        if {!$is_band && $x_low < $band_high - 0.001 && $x_high > $band_low + 0.001} {
            lappend intruders [list $x_low $y_low $x_high $y_high]
        }
    }
}
if {[llength $intruders]} {
    error "views: [llength $intruders] M7 shapes lie in a band, first [lrange $intruders 0 4]"
}
puts "views: [llength $bands] M7 bands, none of $m7_shapes M7 shapes in them"

# ABSTRACT
# The tool's abstract blocks whole layers. Its obstructions are replaced by
# whole-block ones on M1 to M6 and M8, and on M7 by the free two thirds
# between the bands, so that the top can route its bus through the bands.
# M9 holds only the supply pins.
write_abstract_lef -bloat_occupied_layers $views/bsr_bloated.lef
set channel [open $views/bsr_bloated.lef r]
set text [read $channel]
close $channel
file delete $views/bsr_bloated.lef
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND bsr" $text]
if {$start < 0 || $end < $start} {
    error "views: the tool's abstract has no obstruction section"
}
set full [format "RECT 0 0 %.3f %.3f ;" $die_width $die_height]
set lines [list "  OBS"]
foreach name {M1 M2 M3 M4 M5 M6} {
    lappend lines "    LAYER $name ;" "      $full"
}
lappend lines "    LAYER M7 ;"
foreach band $bands {
    set x_low [lindex $band 1]
    set x_high [expr {min([lindex $band 0] + $band_pitch, $die_width)}]
    if {$x_high > $x_low + 0.001} {
        lappend lines [format "      RECT %.3f 0 %.3f %.3f ;" $x_low $x_high $die_height]
    }
}
lappend lines "    LAYER M8 ;" "      $full" "  END"
set channel [open $views/bsr.lef w]
puts -nonewline $channel "[string range $text 0 $start][join $lines \n][string range $text $end end]"
close $channel

# SCAN CHAINS
# Each chain is traced in the final netlist from scan_in to scan_out, through
# the buffers that repair added, and must pass the flops that stitching
# recorded, in the same order.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "views: port $name is missing or open"
    }
    return [$bterm getNet]
}

# Every scan input, lockup input or chain end that a net reaches through
# buffers and inverters, each with the buffers and inversions on the way.
proc scan_stops {net end_net} {
    set stops {}
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net buffers inversions
        if {$net eq $end_net} {
            lappend stops [list end "" $buffers $inversions]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $name] && $pin eq "SI"} {
                lappend stops [list flop $inst $buffers $inversions]
            } elseif {[string match DLL* $name] && $pin eq "D"} {
                lappend stops [list lockup $inst $buffers $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $name]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$buffers + 1}] [expr {$inversions + [string match INV* $name]}]]
                }
            }
        }
    }
    return $stops
}

set stitched {}
set channel [open $build/scan_chains.txt r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain position instance cell kind
    dict lappend stitched $chain [list $instance $kind]
}
close $channel

set description [open $views/bsr_scan.txt w]
puts $description "scan_clock scan_clk rising"
puts $description "scan_enable scan_en 1 shift"
puts $description "test_mode test_mode 1 every test mode"
puts $description "chains [dict size $stitched]"
puts $description ""
puts $description [join {chain scan_in scan_out flops lockups buffers inversions} \t]
set listing {}
foreach chain [lsort -integer [dict keys $stitched]] {
    set net [port_net "scan_in\[$chain\]"]
    set end_net [port_net "scan_out\[$chain\]"]
    set order {}
    set buffers 0
    set inversions 0
    while 1 {
        set stops [scan_stops $net $end_net]
        if {[llength $stops] != 1} {
            error "views: chain $chain reaches [llength $stops] scan inputs from net [$net getName] after [llength $order] cells"
        }
        lassign [lindex $stops 0] kind inst path_buffers path_inversions
        incr buffers $path_buffers
        incr inversions $path_inversions
        if {$kind eq "end"} {
            break
        }
        lappend order [list [$inst getName] $kind]
        if {$kind eq "flop"} {
            incr inversions
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "views: chain $chain ends open at [$inst getName]"
        }
    }
    if {$order ne [dict get $stitched $chain]} {
        error "views: chain $chain in the final netlist differs from the stitched order"
    }
    set flops [llength [lsearch -all -index 1 $order flop]]
    set lockups [llength [lsearch -all -index 1 $order lockup]]
    puts $description [join [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops $lockups $buffers $inversions] \t]
    foreach entry $order {
        lappend listing [join [list $chain {*}$entry] \t]
    }
}
puts $description ""
puts $description [join {chain instance kind} \t]
puts $description [join $listing \n]
close $description
puts "views: [dict size $stitched] scan chains traced"
