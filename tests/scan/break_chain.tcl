lassign $argv fault netlist table broken
if {$broken eq "" || $fault ni {cut swap}} {
    puts stderr "usage: break_chain.tcl cut|swap NETLIST CHAIN_TABLE BROKEN_NETLIST"
    exit 2
}

# CHAIN TABLE
set channel [open $table r]
set columns [split [gets $channel] \t]
set flops {}
while {[gets $channel line] >= 0} {
    foreach column $columns value [split $line \t] {
        set row($column) $value
    }
    if {[info exists row(kind)] && $row(kind) eq "flop"} {
        dict lappend flops $row(chain) [string map {\\ {}} $row(instance)]
    }
}
close $channel

set channel [open $netlist r]
set text [read $channel]
close $channel

# Returns the start and end of an instance's SI connection in the netlist.
# Names with special characters are written as escaped identifiers.
proc scan_input {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    if {$start < 0} {
        error "instance $name not found"
    }
    set close [string first ";" $text $start]
    set body [string range $text $start $close]
    if {![regexp -indices {\.SI\(([^)]*)\)} $body -> connection]} {
        error "instance $name has no SI connection"
    }
    return [list [expr {$start + [lindex $connection 0]}] [expr {$start + [lindex $connection 1]}]]
}

# FAULT
# cut ties the scan input of the middle flop of chain 3 low, and swap
# exchanges the scan inputs of the first flops of chains 1 and 2.
if {$fault eq "cut"} {
    set chain [dict get $flops 3]
    set name [lindex $chain [expr {[llength $chain] / 2}]]
    lassign [scan_input $text $name] first last
    set text [string replace $text $first $last "1'b0"]
    puts "chain 3: scan input of $name tied low"
} else {
    set one [lindex [dict get $flops 1] 0]
    set two [lindex [dict get $flops 2] 0]
    lassign [scan_input $text $one] one_first one_last
    lassign [scan_input $text $two] two_first two_last
    set one_net [string range $text $one_first $one_last]
    set two_net [string range $text $two_first $two_last]
    # The later connection is replaced first so the earlier offsets hold.
    if {$one_first > $two_first} {
        set text [string replace $text $one_first $one_last $two_net]
        set text [string replace $text $two_first $two_last $one_net]
    } else {
        set text [string replace $text $two_first $two_last $one_net]
        set text [string replace $text $one_first $one_last $two_net]
    }
    puts "chains 1 and 2: scan inputs of $one and $two exchanged"
}

set channel [open $broken w]
puts -nonewline $channel $text
close $channel
