source flow/settings.tcl

# From the flow's final database (SPARE_START) and the group plan of
# scripts/spare_plan.py (SPARE_PLAN) to the placed database with the spares
# and their ties (5_spares_patch). Every start cell keeps its place and
# master; only fill under the new cells is taken out. The tie nets are listed
# in SPARE_NETS for the route.
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]

# NEW CELLS
set new_cells {}
array set tie_of {}
set file [open $::env(SPARE_PLAN) r]
while {[gets $file line] >= 0} {
    lassign $line name master_name x y orient tie
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$name exists in the start database"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend new_cells $inst
    set tie_of($name) $tie
}
close $file
puts "spares: [llength $new_cells] cells added"

# FILL UNDER THE NEW CELLS
set dbu [$block getDefUnits]
set bin [expr {20 * $dbu}]
array set bins {}
foreach inst $new_cells {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        lappend bins($bx,[expr {[$box yMin] / $bin}]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set under 0
    foreach key [lsort -unique [list "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" \
                                    "[expr {[$box xMax] / $bin}],[expr {[$box yMin] / $bin}]"]] {
        if {![info exists bins($key)]} {
            continue
        }
        foreach new $bins($key) {
            lassign $new x0 y0 x1 y1
            if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > [$box yMin] && $y0 < [$box yMax]} {
                set under 1
            }
        }
    }
    if {$under} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "spares: $fill_removed fill cells under new cells taken out"

# TIES
# Each spare input, a flop's clock and data too, joins the tie net that the
# plan gives it. Outputs stay open.
set tie_nets {}
foreach inst $new_cells {
    set name [$inst getName]
    if {$tie_of($name) ne "-"} {
        continue
    }
    set net [odb::dbNet_create $block [string map {_tie _lo} $name]]
    [$inst findITerm L] connect $net
    lappend tie_nets [$net getName]
}
set tied 0
foreach inst $new_cells {
    set tie $tie_of([$inst getName])
    if {$tie eq "-"} {
        continue
    }
    set net [$block findNet $tie]
    if {$net eq "NULL"} {
        error "[$inst getName] names tie net $tie, which no tie cell drives"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
            incr tied
        }
    }
}
puts "spares: [llength $tie_nets] tie nets, $tied spare inputs tied"

set file [open $::env(SPARE_NETS) w]
foreach name [lsort $tie_nets] {
    puts $file $name
}
close $file
write_stage 5_spares_patch
