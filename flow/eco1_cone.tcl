source flow/settings.tcl

# From the patched RTL's netlist (ECO_NETLIST) to the fan-in cones of the
# changed registers (ECO_REGISTERS, regular expressions on the instance names
# without escapes), written as a Tcl list
# file (ECO_CONE) for flow/eco1_patch.tcl. A cone runs back from a register's
# D pin through combinational cells to registers, latches, clock gates,
# macros, tie cells and ports, which are its leaves.
read_lefs
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

proc is_leaf_master {master} {
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [$master getName]]
}

# CHANGED REGISTERS
set registers {}
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern [split $::env(ECO_REGISTERS)] {
        if {[regexp $pattern $plain]} {
            lappend registers $inst
            break
        }
    }
}
puts "eco cone: [llength $registers] changed registers"
if {![llength $registers]} {
    error "no register matches ECO_REGISTERS"
}

# CONES
set cells {}
set leaves {}
array set seen {}
array set leaf_seen {}
set queue {}
set roots {}
foreach register $registers {
    set net [[$register findITerm D] getNet]
    lappend roots [list [$register getName] [$net getName]]
    lappend queue $net
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[info exists leaf_seen($name)] || [info exists seen(net:$name)]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "net $name has no driver"
        }
        set leaf_seen($name) 1
        lappend leaves [list $name port [[lindex $bterms 0] getName] ""]
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_leaf_master $master]} {
        set leaf_seen($name) 1
        lappend leaves [list $name cell [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    set seen(net:$name) 1
    if {[info exists seen(inst:[$inst getName])]} {
        continue
    }
    set seen(inst:[$inst getName]) 1
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
        if {[$iterm isInputSignal]} {
            lappend queue $pin_net
        }
    }
    lappend cells [list [$inst getName] [$master getName] $pins]
}
puts "eco cone: [llength $cells] cells, [llength $leaves] leaf nets"

set file [open $::env(ECO_CONE) w]
puts $file [list set eco_roots $roots]
puts $file [list set eco_cells $cells]
puts $file [list set eco_leaves $leaves]
close $file
