set broken [expr {[lindex $argv 0] eq "-broken"}]
lassign [lrange $argv $broken end] rtl work
if {$work eq ""} {
    puts stderr "usage: ovf_status.tcl \[-broken\] RTL_DIR WORK_DIR"
    exit 2
}
set here [file dirname [file normalize [info script]]]
file mkdir $work

# BROKEN COPY
# Chain 0's term of the dropped bit is taken from the count plus one at 16
# bits, which wraps to 0 at the limit and is non-zero below it.
if {$broken} {
    file delete -force $work/rtl
    file copy $rtl $work/rtl
    set rtl $work/rtl
    set channel [open $rtl/bsr_cfg.sv r]
    set text [read $channel]
    close $channel
    if {![regsub {\(\|ovf_count\[0\]\)} $text {(ovf_count[0] + 16'd1 > 16'd1)} text]} {
        puts stderr "the term of chain 0 was not found in $rtl/bsr_cfg.sv"
        exit 1
    }
    set channel [open $rtl/bsr_cfg.sv w]
    puts -nonewline $channel $text
    close $channel
}

# BUILD AND RUN
set sources {}
foreach name {bsr_pkg.sv bsr_cfg.sv bsr_ingress.sv bsr_sync.sv bsr_rst_sync.sv bsr_mem_fifo.sv macros/fakeregfile_64x64.sv} {
    if {![file exists $rtl/$name]} {
        puts stderr "no $rtl/$name"
        exit 1
    }
    lappend sources $rtl/$name
}
lappend sources $here/ovf_status_tb.sv
if {[catch {exec iverilog -g2012 -o $work/ovf_status.vvp -s ovf_status_tb {*}$sources >& $work/compile.log}]} {
    puts stderr "compilation failed, see $work/compile.log"
    exit 1
}
set log $work/ovf_status.log
catch {exec vvp -n $work/ovf_status.vvp >& $log}

# VERDICT
# Only a PASS line passes, so a run that stops early fails.
set channel [open $log r]
set text [read $channel]
close $channel
puts [join [lsearch -all -inline -not -regexp [split [string trim $text] \n] {\$finish}] \n]
if {![regexp -line {^OVF STATUS PASS} $text]} {
    puts stderr "overflow status simulation failed, see $log"
    exit 1
}
