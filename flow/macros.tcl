# Every fakeram and register file has all its pins on its west face (M4), so
# R0 faces west and MY faces east. Pin faces get a 10 um channel, the other
# sides 2 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]

proc macros_of {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] != $count} {
        error "expected $count $master macros matching $pattern, found [llength $found]: $found"
    }
    return $found
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Macro corners sit on the 48 nm M4 track pitch, so that the pins are on
# tracks and place_macro keeps the macro where it is put.
proc snap {value direction} {
    set pitch 0.048
    if {$direction eq "down"} {
        return [expr {floor($value / $pitch + 1e-6) * $pitch}]
    }
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Places a macro by its lower-left corner in core coordinates, moved onto the
# track pitch away from the nearer core edge.
proc put_macro {name x y orientation {direction down}} {
    set y [snap [expr {$::core_y + $y}] $direction]
    place_macro -macro_name $name -orientation $orientation \
        -location [list [expr {$::core_x + $x}] $y]
    return [expr {$y - $::core_y}]
}

# INGRESS FIFOS
# One column 14 um inside the west edge, pins east. Each chain's two register
# files abut end to end. Chain 0 is flush with the north edge and chain 1 sits
# 10 um below it. Where that would leave chain 1 less than 14 um above the
# south edge, it is flush with the south edge instead, so that no short row
# is cut off below it.
set fifo [macros_of fakeregfile_64x64 {u_ing} 4]
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
set fifo_x 14.0
lassign $fifo chain0_a chain0_b chain1_a chain1_b
set y [put_macro $chain0_a $fifo_x [expr {$core_height - $fifo_height}] MY]
set y [put_macro $chain0_b $fifo_x [expr {$y - $fifo_height}] MY]
if {$y - 10.0 - 2 * $fifo_height >= 14.0} {
    set y [put_macro $chain1_a $fifo_x [expr {$y - 10.0 - $fifo_height}] MY]
    put_macro $chain1_b $fifo_x [expr {$y - $fifo_height}] MY
} else {
    set y [put_macro $chain1_b $fifo_x 0.0 MY up]
    put_macro $chain1_a $fifo_x [expr {$y + $fifo_height}] MY up
}

# SCHEDULE AND CONTEXT STORES
# One row flush with the north edge, west of the centre, above the context
# engine. The two context stores stand back to back.
set schedule [macros_of fakeram_256x64 {u_ctx} 1]
set context [macros_of fakeram7_64x256 {u_ctx} 2]
lassign [macro_size $schedule] schedule_width schedule_height
lassign [macro_size [lindex $context 0]] context_width context_height
set row_x 44.0
put_macro $schedule $row_x [expr {$core_height - $schedule_height}] R0
set x [expr {$row_x + $schedule_width + 10.0}]
put_macro [lindex $context 0] $x [expr {$core_height - $context_height}] R0
set x [expr {$x + $context_width + 2.0}]
put_macro [lindex $context 1] $x [expr {$core_height - $context_height}] MY
set row_end [expr {$x + $context_width}]

# DELAY-PROFILE STORES
# Back to back, 14 um inside the east edge and flush with the north edge. The
# eastern store is mirrored to face the port channel, the western one faces
# the context engine.
set profile [macros_of fakeram_256x128 {u_ctx} 2]
lassign [macro_size [lindex $profile 0]] profile_width profile_height
set profile_x [expr {$core_width - 14.0 - 2 * $profile_width}]
put_macro [lindex $profile 0] $profile_x [expr {$core_height - $profile_height}] R0
put_macro [lindex $profile 1] [expr {$profile_x + $profile_width}] [expr {$core_height - $profile_height}] MY
if {$row_end + 10.0 > $profile_x} {
    error "the north row ends at $row_end um, less than 10 um west of the delay-profile stores at $profile_x um"
}

# CP BUFFERS
# Back to back and flush with the south edge, west of the output stage, with
# the estimators around them.
set cyclic [macros_of fakeram_256x64 {u_est} 2]
lassign [macro_size [lindex $cyclic 0]] cyclic_width cyclic_height
set cyclic_x [expr {$profile_x - 10.0 - 2 * $cyclic_width}]
put_macro [lindex $cyclic 0] $cyclic_x 0.0 R0
put_macro [lindex $cyclic 1] [expr {$cyclic_x + $cyclic_width}] 0.0 MY

# LEGALITY
# Every macro must be fixed inside the core and on the manufacturing grid.
# Two macros either abut, within one track, or stand at least their 2 um
# halo apart.
set placed {}
set halo [ord::microns_to_dbu 2.0]
set abutted [ord::microns_to_dbu 0.048]
set limit [ord::microns_to_dbu 12.0]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro $name was not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
        set near [$other getBBox]
        set x_gap [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set y_gap [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        set gap [expr {max($x_gap, $y_gap)}]
        if {$gap < 0 || ($gap > $abutted && $gap < $halo)} {
            error "macros $name and [$other getName] overlap or stand closer than their halo"
        }
    }
    lappend placed $inst
}

# CHANNEL BLOCKAGES
# Channels narrower than 12 um between facing macros get soft blockages, so
# that global placement leaves them to buffers.
set blockages 0
foreach a $placed {
    foreach b $placed {
        if {[$a getName] >= [$b getName]} {
            continue
        }
        set one [$a getBBox]
        set two [$b getBBox]
        set y_low [expr {max([$one yMin], [$two yMin])}]
        set y_high [expr {min([$one yMax], [$two yMax])}]
        set x_low [expr {max([$one xMin], [$two xMin])}]
        set x_high [expr {min([$one xMax], [$two xMax])}]
        set region {}
        if {$y_high > $y_low && $x_low - $x_high > $abutted && $x_low - $x_high < $limit} {
            set region [list $x_high $y_low $x_low $y_high]
        } elseif {$x_high > $x_low && $y_low - $y_high > $abutted && $y_low - $y_high < $limit} {
            set region [list $x_low $y_high $x_high $y_low]
        }
        if {[llength $region]} {
            set blockage [odb::dbBlockage_create $block {*}$region]
            $blockage setSoft
            incr blockages
        }
    }
}
puts "macros: [llength $placed] placed, $blockages channel blockages"
