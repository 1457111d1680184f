set mode $::env(MODE)
set build $::env(BUILD)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)
suppress_message STA 1212

if {$mode ni {func_a func_b}} {
    error "power is estimated for func_a and func_b, not $mode"
}
foreach file [list $build/6_final.odb $build/6_final.spef] {
    if {![file exists $file]} {
        error "no $file"
    }
}

# LIBRARIES
# The SRAM views exist at the typical corner only, so the whole estimate is
# made there.
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $build/6_final.odb
read_spef $build/6_final.spef

# CONSTRAINTS
# Any warning stops the run, as in the flow's stages.
set ::clock_tree_built 1
set log $reports/power_sdc_$mode.rpt
tee -file $log -quiet [list read_sdc constraints/$mode.sdc]
set channel [open $log r]
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|Error).*$} [read $channel]]
close $channel
if {[llength $warnings]} {
    puts [join $warnings \n]
    error "constraints of $mode gave [llength $warnings] warnings, see $log"
}
set_propagated_clock [all_clocks]

# ACTIVITY
# The testbench writes no activity file. The inputs are set from the mode's
# traffic, and the tool propagates their activity through the logic and the
# registers. Front-end data is random, so half its bits change with each
# word. Every other input holds still: the strobe comes once a symbol, and
# configuration and channel-estimator traffic is rare.
if {$mode eq "func_a"} {
    set words_per_cycle 1.0
    set core_busy 0.925
    set valid_activity 0.0
    set valid_duty 1.0
} else {
    set words_per_cycle 0.25
    set core_busy 0.5
    set valid_activity 0.5
    set valid_duty 0.25
}
set data_activity [expr {0.5 * $words_per_cycle}]
set_power_activity -input_ports [get_ports {fe0_data[*] fe1_data[*]}] -activity $data_activity -duty 0.5 -clock clk_fe
set_power_activity -input_ports [get_ports {fe0_valid fe1_valid}] -activity $valid_activity -duty $valid_duty -clock clk_fe

set high [get_ports {rst_n rst_core_n rst_cfg_n rst_fe_n ce_prior_ready axi_bready axi_rready}]
set low [get_ports {test_mode scan_en scan_in[*] sym_strobe ce_upd_valid axi_awvalid axi_wvalid axi_arvalid}]
set_power_activity -input_ports $high -activity 0.0 -duty 1.0
set_power_activity -input_ports $low -activity 0.0 -duty 0.0
set_power_activity -input_ports [get_ports clk_sel] -activity 0.0 -duty [expr {$mode eq "func_a" ? 1.0 : 0.0}]
set held {}
foreach port [all_inputs] {
    if {![regexp {^(clk_(a|b|fe|sel)|scan_clk|fe[01]_(data\[\d+\]|valid))$} [get_full_name $port]]
        && [lsearch -exact [concat $high $low] $port] < 0} {
        lappend held $port
    }
}
set_power_activity -input_ports $held -activity 0.0 -duty 0.5

# Propagation does not follow case analysis, so the source gates of the clock
# mux are set as the mode holds them. clk_a stays defined in func_b for the
# mux's own flops and is counted running up to its gate.
set a_on [expr {$mode eq "func_a" ? 1.0 : 0.0}]
set_power_activity -pins [get_pins u_clk/u_a_gate.u_cell/ENA] -activity 0.0 -duty $a_on
set_power_activity -pins [get_pins u_clk/u_b_gate.u_cell/ENA] -activity 0.0 -duty [expr {1.0 - $a_on}]
set_power_activity -pins [get_pins u_clk/u_test_gate.u_cell/ENA] -activity 0.0 -duty 0.0

# Macro read data has no Liberty function, so it takes the default activity.
# Half its bits change at a read, and the busiest macro, a FIFO macro, is
# read in one of eight core cycles that carry a sample.
set read_activity [expr {0.5 * $core_busy / 8}]
set_power_activity -input -activity $read_activity -duty 0.5 -clock clk_core

# POWER
tee -file $reports/power_${mode}_design.rpt -quiet {report_power -digits 4}
tee -file $reports/power_${mode}_activity.rpt -quiet {report_activity_annotation}

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    error "design_power gave [llength $figures] values, not 24"
}
set groups {total sequential combinational clock macro pad}
foreach group $groups index {0 1 2 3 4 5} {
    foreach kind {internal switching leakage sum} offset {0 1 2 3} {
        set power($group,$kind) [expr {1000.0 * [lindex $figures [expr {4 * $index + $offset}]]}]
    }
}
if {$power(total,sum) <= 0.0} {
    error "total power of $mode is $power(total,sum) mW"
}

# MACRO ASSUMPTION
# The specification assumes 1.5 mW for each single-port macro and 2.0 mW for
# each two-clock macro at 1062.5 MHz. They are scaled here with the clk_core
# frequency, which clocks every macro's read side, and added to the Liberty
# figure as the sign-off power check adds them.
set core_period [get_property [get_clocks clk_core] period]
set core_mhz [expr {1.0e6 / $core_period}]
set single_port 0
set two_clock 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[string match fakeregfile_* [$master getName]]} {
        incr two_clock
    } else {
        incr single_port
    }
}
if {$single_port != 7 || $two_clock != 4} {
    error "found $single_port single-port and $two_clock two-clock macros, expected 7 and 4"
}
set assumed_macro [expr {(1.5 * $single_port + 2.0 * $two_clock) * $core_mhz / 1062.5}]
set with_assumed [expr {$power(total,sum) + $assumed_macro}]

# REPORT
set report [open $reports/power_$mode.rpt w]
puts $report "ESTIMATE, every figure below: power of $mode at the typical corner (TT, 0.7 V, 25 C) with typical-only SRAM views and activity propagated from the inputs"
puts $report "database $build/6_final.odb with $build/6_final.spef"
puts $report [format "clock clk_core %.2f MHz" $core_mhz]
puts $report [format "activity fe data %.3f and fe valid %s per clk_fe cycle, macro read data %.4f per clk_core cycle, other inputs held" \
    $data_activity [expr {$mode eq "func_a" ? "0 (held at 1)" : "0.5 (one word in four)"}] $read_activity]
puts $report ""
puts $report [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group $groups {
    puts $report [format "%-14s %10.3f %10.3f %10.3f %10.3f mW" $group \
        $power($group,internal) $power($group,switching) $power($group,leakage) $power($group,sum)]
}
puts $report ""
puts $report [format "macro share %.1f%% of the total (Liberty views)" [expr {100.0 * $power(macro,sum) / $power(total,sum)}]]
puts $report [format "assumed macro power %.2f mW for %d single-port and %d two-clock macros" $assumed_macro $single_port $two_clock]
puts $report [format "total with the assumed macro power added %.2f mW, macro share %.1f%%" \
    $with_assumed [expr {100.0 * ($power(macro,sum) + $assumed_macro) / $with_assumed}]]
close $report

set channel [open $reports/power_$mode.rpt r]
puts [read $channel]
close $channel
