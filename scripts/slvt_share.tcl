read_db $::env(ODB)
set block [ord::get_db_block]
set limit_pct 25.0

# COUNT BY THRESHOLD VOLTAGE
# Taps, fill and decap carry no logic and are left out of both counts. Tie
# cells, clock cells and buffers added by repair are counted.
set counts [dict create L 0 R 0 SL 0 other 0]
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-6s %8s %8s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT other other} {
    set count [dict get $counts $flavour]
    set share [expr {$total ? 100.0 * $count / $total : 0.0}]
    puts [format "%-6s %8d %7.2f%%" $label $count $share]
}
puts [format "%-6s %8d" total $total]
puts "$physical taps, fill and decap cells not counted"

if {$total == 0} {
    puts "FAIL no standard cells in $::env(ODB)"
    exit 1
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct > $limit_pct} {
    puts [format "FAIL SLVT share %.2f%% above %.0f%%" $slvt_pct $limit_pct]
    exit 1
}
puts [format "SLVT share %.2f%%, at most %.0f%%: passed" $slvt_pct $limit_pct]
exit 0
