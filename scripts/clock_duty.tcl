# CLOCK DUTY CYCLE
# High and low pulses of clk_core from a 50% clk_a at the clock mux output,
# at every clk_core register clock pin and at clk_core_out, at one corner on
# the final database and its extracted parasitics. The delays are those that
# the gate-level mux bench reads from its SDF: no mode derates, since
# write_sdf writes none. The func_a constraints give the clocks and case
# analysis, and their derates are taken off. A pulse is the time between the clock's rising and
# falling arrivals at the pin.
#
# ATTEMPT names an edit of the clock path that is made in this session only,
# to compare a change before it goes into the flow:
#   mux_nor_inv  the OR3 of the mux becomes a NOR3 and an inverter
#   port_strong  clk_core_out's two buffers take the BUFx12 drive
#   tree_x16f    every BUFx12 of the clock trees becomes a BUFx16f
# Cells that an attempt adds or resizes keep their nets' extracted wires;
# a new net between two new cells has no wire. Placement is not legalized.
source flow/settings.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set attempts [expr {[info exists ::env(ATTEMPT)] ? [split $::env(ATTEMPT) ,] : {}}]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no cell $name"
    }
    return $found
}

set mux [$block findInst u_clk/u_core_or.u_cell]
if {$mux eq "NULL"} {
    error "clock mux gate not found"
}
foreach attempt $attempts {
    switch -- $attempt {
        mux_nor_inv {
            # NOR3 and inverter in place of the OR3: the OR3x4's own inverter
            # follows a NOR3 with a slow rise, so its fall is 27 ps slower
            # than its rise at SS; a strong inverter after a NOR3 gave -2 to
            # -6 ps in the kit's Liberty tables. The inverter keeps the mux
            # gate's name, so that the constraints find it.
            set location [$mux getLocation]
            set nets {}
            foreach pin {A B C Y} {
                lappend nets [[$mux findITerm $pin] getNet]
            }
            odb::dbInst_destroy $mux
            set nor [odb::dbInst_create $block [master NOR3x2_ASAP7_75t_SL] u_clk/u_core_or.u_nor]
            set mux [odb::dbInst_create $block [master INVx8_ASAP7_75t_SL] u_clk/u_core_or.u_cell]
            foreach inst [list $nor $mux] {
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
            }
            set between [odb::dbNet_create $block u_clk/u_core_or.n]
            foreach pin {A B C} net [lrange $nets 0 2] {
                [$nor findITerm $pin] connect $net
            }
            [$nor findITerm Y] connect $between
            [$mux findITerm A] connect $between
            [$mux findITerm Y] connect [lindex $nets 3]
        }
        port_strong {
            foreach iterm [[[$block findBTerm clk_core_out] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set port_buffer [$iterm getInst]
                }
            }
            set source [[$port_buffer findITerm A] getNet]
            $port_buffer swapMaster [master BUFx12_ASAP7_75t_SL]
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getInst] swapMaster [master BUFx12_ASAP7_75t_SL]
                }
            }
        }
        tree_x16f {
            set strong [master BUFx16f_ASAP7_75t_SL]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq "BUFx12_ASAP7_75t_SL" && [regexp {(^|/)(clkbuf|delaybuf)_} [$inst getName]]} {
                    $inst swapMaster $strong
                }
            }
        }
        default {
            error "unknown attempt $attempt"
        }
    }
}

set_parasitic_layers
set ::clock_tree_built 1
read_mode func_a
set_propagated_clock [all_clocks]
unset_timing_derate
set period [get_property [get_clocks clk_a] period]
read_spef $::env(SPEF)

proc pulses {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set high [expr {$fall - $rise}]
    return [list $high [expr {$::period - $high}]]
}

set label [expr {[llength $attempts] ? [join $attempts +] : "as built"}]
lassign [pulses [get_pins u_clk/u_core_or.u_cell/Y]] high low
puts [format "duty %s %s mux high %.1f low %.1f ps" $::env(CORNER) $label $high $low]
set narrowest_high inf
set narrowest_low inf
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match u_clk/* [get_full_name $pin]] && ![string match u_clk/core* [get_full_name $pin]]} {
        continue
    }
    lassign [pulses $pin] high low
    if {$high < $narrowest_high} {
        set narrowest_high $high
        set at_high [get_full_name $pin]
    }
    if {$low < $narrowest_low} {
        set narrowest_low $low
        set at_low [get_full_name $pin]
    }
    incr count
}
puts [format "duty %s %s leaves %d narrowest high %.1f ps (%s) low %.1f ps (%s)" $::env(CORNER) $label $count $narrowest_high $at_high $narrowest_low $at_low]
lassign [pulses [get_pins -of_objects [get_nets clk_core_out] -filter "direction == output"]] high low
puts [format "duty %s %s port high %.1f low %.1f ps" $::env(CORNER) $label $high $low]

# STAGES
# The change of the high pulse at each cell output on the clock path to the
# narrowest leaf and to the port.
proc stages {pin} {
    set chain {}
    set vertex $pin
    for {set step 0} {$step < 40} {incr step} {
        set net [get_nets -quiet -of_objects $vertex]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        lassign [pulses $driver] high low
        set cell [get_cells -of_objects $driver]
        lappend chain [format "%s (%s) high %.1f" [get_full_name $driver] [get_property $cell ref_name] $high]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set next ""
        foreach input $inputs {
            set rise [get_property $input arrival_max_rise]
            if {[string is double -strict $rise] && abs($rise) < 1e6 && [regexp {/(A|CLK|A1|B|C)$} [get_full_name $input]]} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set vertex $next
    }
    return [lreverse $chain]
}
if {[info exists ::env(STAGES)]} {
    foreach line [stages [get_pins $at_low]] {
        puts "stage leaf $line"
    }
    foreach line [stages [get_pins -of_objects [get_nets clk_core_out] -filter "direction == output"]] {
        puts "stage port $line"
    }
}
