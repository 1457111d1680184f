source flow/settings.tcl

# Release 1.2's final database with the plan's connections. No cell is
# added, removed, moved or resized.
read_db $::env(ECO_START)
set block [ord::get_db_block]

# PLAN
set spares {}
set registers {}
set channel [open $::env(ECO_PLAN) r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        spare {
            if {[llength $words] < 5} {
                error "plan line $number: a spare needs a name, a master and at least two pins"
            }
            lappend spares [lrange $words 1 end]
        }
        register {
            if {[llength $words] != 3} {
                error "plan line $number: a register needs a name and one pin"
            }
            lappend registers [list [lindex $words 1] - {*}[lrange $words 2 end]]
        }
        held {
            if {[llength $words] != 2} {
                error "plan line $number: a held net needs its name alone"
            }
        }
        default {
            error "plan line $number: unknown item [lindex $words 0]"
        }
    }
}
close $channel

# CONNECTIONS
# A used spare loses dont_touch before its pins move, since a dont_touch
# pin cannot be connected.
set changed [dict create]
set created 0
foreach item [concat $spares $registers] {
    set name [lindex $item 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "plan: no instance $name"
    }
    set master [lindex $item 1]
    if {$master ne "-"} {
        if {![string match spare_* $name]} {
            error "plan: $name is not a spare"
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "plan: $name is [[$inst getMaster] getName], not $master"
        }
        $inst setDoNotTouch 0
    }
    foreach pair [lrange $item 2 end] {
        if {![regexp {^([A-Z0-9]+)=(\S+)$} $pair -> pin net_name]} {
            error "plan: bad pin $pair of $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "plan: $name has no pin $pin"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco2_* $net_name]} {
                error "plan: no net $net_name"
            }
            set net [odb::dbNet_create $block $net_name]
            incr created
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {$old eq $net} {
                error "plan: $name/$pin is already on $net_name"
            }
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed $net_name 1
    }
}

# DRIVERS AND TIES
# Every changed net has one driver, and every tie net keeps a load.
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads + [llength [$net getBTerms]] < 1} {
        error "eco patch: $net_name has $drivers drivers and $loads loads"
    }
}

# The rewired cells, a register with its rewired pin.
set cells [open $::env(ECO_CELLS) w]
foreach item $spares {
    puts $cells [lindex $item 0]
}
foreach item $registers {
    puts $cells "[lindex $item 0] [lindex [split [lindex $item 2] =] 0]"
}
close $cells

set nets [open $::env(ECO_NETS) w]
puts $nets [join [lsort [dict keys $changed]] "\n"]
close $nets
puts "eco patch: [llength $spares] spares and [llength $registers] registers rewired, $created nets created, [dict size $changed] nets changed"

write_db $build/5_eco2_patch.odb
write_def $build/5_eco2_patch.def
