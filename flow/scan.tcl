# The kit's scan flops have more pins than the plain ones, so odb refuses a
# master swap. Each flop is rebuilt under its own name on the scan master
# instead. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded $::env(SCAN_EXCLUDE)

proc scan_excluded {name} {
    foreach pattern $::excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# FLOPS
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    if {[scan_excluded $name]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [scan_excluded [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $scan_enable
    incr gates
}

# UNUSED TIES
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

set report [open $reports/scan_swap.txt w]
puts $report "scan_flops $swapped"
puts $report "flops_off_chain $kept"
puts $report "clock_gates_on_scan_en $gates"
close $report
puts "scan: $swapped flops swapped, $kept kept off the chains, $gates clock gates on scan_en"
