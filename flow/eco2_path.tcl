source flow/settings.tcl

# The new path from the overflow counters to STATUS[6]'s read data
# register, in func_a at one corner, on the extracted routed wires.
read_db $build/6_final.odb
set ::clock_tree_built 1
read_mode func_a
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

set file $::env(REPORTS)/eco2_path_$::env(CORNER).rpt
set counters [get_cells {u_ingress*/ovf_count*}]
set status [get_pins {u_cfg/axi_rdata[6]$_SDFFE_PP0P_/D}]
tee -file $file -quiet [list report_checks -from $counters -to $status -path_delay max -fields {cap slew} -digits 1]
set path [lindex [find_timing_paths -from $counters -to $status -path_delay max] 0]
puts [format "eco path %s: counter to STATUS\[6\] slack %.1f ps" $::env(CORNER) [get_property $path slack]]
