lassign $argv rtl work
if {$work eq ""} {
    puts stderr "usage: ovf_sat.tcl RTL_DIR WORK_DIR"
    exit 2
}
set here [file dirname [file normalize [info script]]]
file mkdir $work

# BUILD AND RUN
set sources [list $here/ovf_sat_tb.sv]
foreach name {bsr_ingress.sv bsr_sync.sv bsr_rst_sync.sv bsr_mem_fifo.sv macros/fakeregfile_64x64.sv} {
    if {![file exists $rtl/$name]} {
        puts stderr "no $rtl/$name"
        exit 1
    }
    lappend sources $rtl/$name
}
if {[catch {exec iverilog -g2012 -o $work/ovf_sat.vvp -s ovf_sat_tb {*}$sources >& $work/compile.log}]} {
    puts stderr "compilation failed, see $work/compile.log"
    exit 1
}
set log $work/ovf_sat.log
catch {exec vvp -n $work/ovf_sat.vvp >& $log}

# VERDICT
# Only a PASS line passes, so a run that stops early fails.
set channel [open $log r]
set text [read $channel]
close $channel
puts -nonewline [join [regexp -all -inline -line {^(?:fill|single|saturation|clear|counting|mismatch|OVF SAT)\M.*$} $text] \n]
puts ""
if {![regexp -line {^OVF SAT PASS} $text]} {
    puts stderr "overflow counter simulation failed, see $log"
    exit 1
}
