source flow/settings.tcl

read_db $build/6_final.odb

# The constraints as the flow reads them on the routed layout, with the port
# budgets tied to the registers that at_mean_arrival chose here.
set ::clock_tree_built 1
read_mode $::env(MODE)
set_propagated_clock [all_clocks]

# write_sdc states no units, and the values are in ps and fF.
set file $::env(VIEWS)/bsr_$::env(MODE).sdc
write_sdc -no_timestamp $file.tool
set channel [open $file.tool r]
set text [read $channel]
close $channel
file delete $file.tool
set channel [open $file w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
