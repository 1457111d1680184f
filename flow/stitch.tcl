# Eight chains of nearly equal length, stitched by location. The flops are cut
# into eight vertical strips of equal count, and each strip is walked in
# 10 um rows, east and west in turn, so that the scan wires stay short. The
# scan flops have only QN, so every link inverts.
set block [ord::get_db_block]
set chains 8
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < $chains} {
    error "only [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]
set row [ord::microns_to_dbu 10.0]
set total [llength $flops]

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set band [expr {$y / $row}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend strip [list $inst $band $key]
    }
    set strip [lsort -integer -index 2 $strip]
    set strip [lsort -integer -index 1 $strip]

    # scan_in[i] feeds the first flop, each QN the next SI, and the last QN
    # drives scan_out[i] in place of the tie of the RTL.
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $strip {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    lappend lengths [llength $strip]
}

set report [open $reports/scan_chains.txt w]
puts $report "chains $chains"
puts $report "lengths $lengths"
close $report
puts "scan: $chains chains of $lengths flops"
