set copy [lindex $argv 0]
set sources [lrange $argv 1 end]
if {[llength $sources] == 0} {
    puts stderr "usage: break_reset.tcl COPY_DIR RTL_FILE..."
    exit 2
}
file mkdir $copy

# The copy of bsr_out.sv loses the reset of fft_chain.
set broken 0
set files {}
foreach source $sources {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    if {[file tail $source] eq "bsr_out.sv"} {
        set broken [regsub {fft_chain <= 1'b0;} $text {fft_chain <= fft_chain;} text]
    }
    set target $copy/[file tail $source]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    lappend files $target
}
if {!$broken} {
    puts stderr "the reset of fft_chain was not found in bsr_out.sv"
    exit 1
}
puts [join $files]
