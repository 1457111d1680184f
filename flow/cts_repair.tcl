source flow/settings.tcl

read_db $build/4_cts.odb
set_parasitic_layers
dont_use_cells

# From the tree on, port budgets count from the clock arrivals.
set ::clock_tree_built 1
read_mode func_a
check_constraints func_a
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK GATE DRIVE
# A clock gate that drives its registers directly, with no buffer below it,
# gave clock pins up to 112 ps of slew at TT against 60. Such gates are sized
# up to the four-times drive; the resizer leaves clock nets alone.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICGx1_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 9} {
        $inst swapMaster $strong
        incr resized
    }
}
puts "clock gates sized up: $resized"

# SETUP AND HOLD REPAIR
# Setup first, so that the hold buffers go only where setup leaves room. The
# hold margin covers the step from placement estimates to extracted wires.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50
repair_timing -hold -hold_margin 15 -max_buffer_percent 25

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_stage 4_repair
estimate_parasitics -placement
report_mode 4_repair func_a
