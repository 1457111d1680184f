set work [lindex $argv 0]
set sources [lrange $argv 1 end]
if {[llength $sources] == 0} {
    puts stderr "usage: xcheck.tcl WORK_DIR RTL_FILE..."
    exit 2
}
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
file mkdir $work

# ELABORATION
# Icarus cannot elaborate indexed part-selects of packed arrays, which the RTL
# uses, so the synthesis front end elaborates the RTL into a behavioural
# netlist first. Every register keeps its reset or lack of one, no register
# gets an initial value, and X passes through its multiplexers pessimistically.
# SLOW_LIBS and MACRO_LIBS give the kit cells and macros that the RTL uses.
set script $work/elaborate.ys
set channel [open $script w]
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    puts $channel "read_liberty -overwrite -setattr liberty_cell -lib $lib"
}
puts $channel "read_slang --top bsr --ignore-assertions [join $sources]"
puts $channel "setattr -unset init"
puts $channel "hierarchy -check -top bsr"
puts $channel "proc"
puts $channel "bwmuxmap"
puts $channel "opt_clean"
puts $channel "write_verilog -noattr $work/bsr_elaborated.v"
close $channel
if {[catch {exec yosys -q -l $work/elaborate.log -s $script >& /dev/null}]} {
    puts stderr "elaboration failed, see $work/elaborate.log"
    exit 1
}

# The clock unit and the wrappers instantiate kit cells directly.
source $root/tests/scan/cell_models.tcl
set cells [write_cell_models $work]
set macros [glob $root/rtl/macros/*.sv]

set log $work/xcheck.log
if {[catch {exec iverilog -g2012 -o $work/xcheck.vvp -s xcheck_tb \
        $here/xcheck_tb.sv $work/bsr_elaborated.v {*}$cells {*}$macros >& $work/compile.log}]} {
    puts stderr "compilation failed, see $work/compile.log"
    exit 1
}
catch {exec vvp -n $work/xcheck.vvp >& $log}
set channel [open $log r]
set text [read $channel]
close $channel
puts -nonewline [join [regexp -all -inline -line {^(?:[0-9.]+ ns: .*|XCHECK .*)$} $text] \n]
puts ""
if {![regexp -line {^XCHECK PASS} $text]} {
    puts stderr "X check failed, see $log"
    exit 1
}
