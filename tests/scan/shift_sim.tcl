lassign $argv netlist table work
if {$work eq ""} {
    puts stderr "usage: shift_sim.tcl NETLIST CHAIN_TABLE WORK_DIR"
    exit 2
}
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
file mkdir $work

# EXPECTED CHAINS
# Every flop inverts, because the kit's scan flop has only QN. Lockup latches
# add no shift cycle.
set channel [open $table r]
gets $channel header
set columns [split $header \t]
set flops_of {}
set inverting_of {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    foreach column $columns value $fields {
        set row($column) $value
    }
    if {$row(kind) eq "flop"} {
        dict incr flops_of $row(chain)
        dict incr inverting_of $row(chain) $row(inverting)
    } elseif {$row(kind) ne "lockup"} {
        puts stderr "unknown element kind $row(kind) in $table"
        exit 1
    }
}
close $channel
set chains [lsort -integer [dict keys $flops_of]]
if {$chains ne {0 1 2 3 4 5 6 7}} {
    puts stderr "the chain table holds chains {$chains}, not 0 to 7"
    exit 1
}
set lengths [lmap chain $chains {dict get $flops_of $chain}]
set parities [lmap chain $chains {expr {[dict get $inverting_of $chain] % 2}}]

set params [open $work/shift_params.svh w]
puts $params "localparam int CHAINS = [llength $chains];"
puts $params "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
foreach name {expected_length expected_inverting} values [list $lengths $parities] {
    puts $params "function automatic int $name\(input int chain\);"
    puts $params "  case (chain)"
    foreach chain $chains value $values {
        puts $params "    $chain: return $value;"
    }
    puts $params "    default: return -1;"
    puts $params "  endcase"
    puts $params "endfunction"
}
close $params

# CELL MODELS
source $here/cell_models.tcl
set cells [write_cell_models $work]

# BUILD AND RUN
set macros [glob $root/rtl/macros/*.sv]
set log $work/shift_sim.log
if {[catch {exec iverilog -g2012 -o $work/shift_sim.vvp -I $work -s shift_tb \
        $here/shift_tb.sv $netlist {*}$cells {*}$macros >& $work/compile.log} message]} {
    puts stderr "compilation failed, see $work/compile.log"
    exit 1
}
catch {exec vvp -n $work/shift_sim.vvp >& $log}
set channel [open $log r]
set text [read $channel]
close $channel
puts -nonewline [join [regexp -all -inline -line {^(?:chain .*|SCAN SHIFT .*)$} $text] \n]
puts ""
if {![regexp -line {^SCAN SHIFT PASS} $text]} {
    puts stderr "shift simulation failed, see $log"
    exit 1
}
