source flow/settings.tcl

# Nets of the start database (SPARE_START, SPARE_SPEF) with a pin whose slew
# at SS lies above SPARE_SLEW_KEEP ps, written to SPARE_KEEP. Their wires are
# held, since a longer route of such a net breaks the slew limit: in the
# third trial u_ctx/net7767 went from 227 ps to 324.9 ps against 320.
read_db $::env(SPARE_START)
set ::clock_tree_built 1
read_mode func_a
set_propagated_clock [all_clocks]
read_spef $::env(SPARE_SPEF)

set_max_transition $::env(SPARE_SLEW_KEEP) [current_design]
set report $::env(REPORTS)/spares_keep_slew.rpt
tee -file $report -quiet {report_check_types -max_slew -violators}
set channel [open $report r]
set lines [split [read $channel] \n]
close $channel
array set keep {}
set pins 0
foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "spares keep: no pin or port $name"
    }
    incr pins
    foreach net [get_nets -quiet -of_objects $pin] {
        set keep([get_full_name $net]) 1
    }
}
set file [open $::env(SPARE_KEEP) w]
foreach name [lsort [array names keep]] {
    puts $file $name
}
close $file
puts "spares keep: $pins pins above $::env(SPARE_SLEW_KEEP) ps at SS, [array size keep] nets held"
