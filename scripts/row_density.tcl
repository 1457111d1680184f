read_db $::env(ODB)
set block [ord::get_db_block]
set density_limit $::env(DENSITY_LIMIT)
set dbu [$block getDbUnitsPerMicron]
set failed 0

# KEEP-OUTS
# Macros with their halo and every placement blockage, soft ones too. The
# halo defaults to the 2 um that the floorplan cuts the rows by, where the
# database holds none of its own.
set halo [expr {round([expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 2.0}] * $dbu)}]
set keepouts {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    set own [$inst getHalo]
    if {$own ne "NULL"} {
        lappend keepouts [list [expr {[$box xMin] - [$own xMin]}] [expr {[$box yMin] - [$own yMin]}] \
            [expr {[$box xMax] + [$own xMax]}] [expr {[$box yMax] + [$own yMax]}]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set blockage_count 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockage_count
}

# FREE ROW AREA
# Each row loses the union of the keep-outs that overlap its height.
set row_area 0.0
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0)}]
    set spans {}
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 < $y1 && $ky1 > $y0 && $kx0 < $x1 && $kx1 > $x0} {
            lappend spans [list [expr {max($kx0, $x0)}] [expr {min($kx1, $x1)}]]
        }
    }
    set blocked 0
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        set start [expr {max($start, $reach)}]
        if {$end > $start} {
            incr blocked [expr {$end - $start}]
            set reach $end
        }
    }
    set free_area [expr {$free_area + double($x1 - $x0 - $blocked) * ($y1 - $y0)}]
}

# CELL AREA
# Taps and tie cells hold row sites and are counted. Fill and decap give
# way to buffers and are not.
set cell_area 0.0
set cell_count 0
set kept_out 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cell_count
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
            incr kept_out
            break
        }
    }
}

# FIGURES
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set um2 [expr {double($dbu) * $dbu}]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer eq "NULL"} {
    puts "FAIL BUFx2_ASAP7_75t_R is not in the database"
    exit 1
}
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
if {$free_area <= 0} {
    puts "FAIL no free row area in $::env(ODB)"
    exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set density [expr {$cell_area / $free_area}]
set room [expr {int(($free_area - $cell_area) / $buffer_area)}]
set room_at_limit [expr {int(($density_limit * $free_area - $cell_area) / $buffer_area)}]

puts [format "core area            %10.1f um2" [expr {$core_area / $um2}]]
puts [format "macro area           %10.1f um2" [expr {$macro_area / $um2}]]
puts [format "row area             %10.1f um2" [expr {$row_area / $um2}]]
puts [format "free row area        %10.1f um2 (less %d macros with halo, %d blockages)" \
    [expr {$free_area / $um2}] [expr {[llength $keepouts] - $blockage_count}] $blockage_count]
puts [format "cell area            %10.1f um2 (%d cells, taps included)" [expr {$cell_area / $um2}] $cell_count]
puts [format "core utilization     %10.3f" $utilization]
puts [format "free-row density     %10.3f (limit %.3f)" $density $density_limit]
puts [format "BUFx2 room           %10d to full rows, %d to the limit" $room $room_at_limit]
if {$kept_out} {
    puts "$kept_out cells stand on a keep-out and are counted against the free rows"
}

if {$density > $density_limit} {
    puts [format "FAIL free-row density %.3f above %.3f" $density $density_limit]
    set failed 1
}
if {[info exists ::env(HOLD_BUFFERS)] && $room_at_limit < $::env(HOLD_BUFFERS)} {
    puts "FAIL room for $room_at_limit BUFx2 cells below the limit, $::env(HOLD_BUFFERS) hold buffers expected"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "row density: passed"
exit 0
