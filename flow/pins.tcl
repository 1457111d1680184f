# Pins go to the edge that faces their logic: ingress west, FFT and channel
# estimator east, AXI and the strobe north, clocks and test south.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -unique -dictionary $names]
}

set sides [dict create \
    left   [port_names {clk_fe rst_fe_n fe0_* fe1_*}] \
    right  [port_names {fft_* clk_core_out ce_*}] \
    top    [port_names {axi_* rst_cfg_n clk_cfg_out sym_strobe}] \
    bottom [port_names {clk_a clk_b clk_sel clk_sel_ack rst_n rst_core_n scan_clk scan_en test_mode scan_in* scan_out*}]]

# Every port must have a side.
set sided [concat {*}[dict values $sides]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $sided} {
        error "port [$bterm getName] has no side"
    }
}

# CLOCK PINS
# clk_a and clk_b stand either side of the clock unit, so that the two mux
# inputs are wired alike. clk_fe enters between the two FIFO pairs.
place_pin -pin_name clk_a -layer M5 -location [list [expr {$die_width / 2 - 2.016}] 0.144] -pin_size {0.072 0.288}
place_pin -pin_name clk_b -layer M5 -location [list [expr {$die_width / 2 + 2.016}] 0.144] -pin_size {0.072 0.288}
place_pin -pin_name clk_fe -layer M4 -location [list 0.144 [expr {$die_height - 61.0 - $::env(CORE_MARGIN)}]] -pin_size {0.288 0.072}

# The north pins stand over the gap between the context stores and the
# delay-profile stores, above the config block, and the south pins between
# the clock unit and the CP buffers, so that no port buffer lands on a macro.
proc macro_edges {master pattern} {
    set low {}
    set high {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend low [ord::dbu_to_microns [[$inst getBBox] xMin]]
            lappend high [ord::dbu_to_microns [[$inst getBBox] xMax]]
        }
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
set north_low [expr {[lindex [macro_edges fakeram7_64x256 u_ctx] 1] + 2.0}]
set north_high [expr {[lindex [macro_edges fakeram_256x128 u_ctx] 0] - 2.0}]
set south_low [expr {$die_width / 2 - 40.0}]
set south_high [expr {min($die_width / 2 + 40.0, [lindex [macro_edges fakeram_256x64 u_est] 0] - 2.0)}]
set regions [dict create left left:* right right:* top top:$north_low-$north_high bottom bottom:$south_low-$south_high]

# SCAN PINS
# Chain i is stitched through the i-th vertical strip of flops from the west,
# and starts and ends low in it. scan_in[i] and scan_out[i] therefore stand
# in index order from west to east, spread evenly over the south edge that no
# macro and no clock cluster covers.
set core [$block getCoreArea]
set blocked [list [list 0.0 [expr {$::env(CORE_MARGIN) + 2.0}]] \
    [list [expr {$die_width - $::env(CORE_MARGIN) - 2.0}] $die_width] \
    [list [expr {$die_width / 2 - 10.0}] [expr {$die_width / 2 + 10.0}]]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] <= [$core yMin]} {
        lappend blocked [list [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}] [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]]
    }
}
set free {}
set x 0.0
foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$low > $x} {
        lappend free [list $x $low]
    }
    set x [expr {max($x, $high)}]
}
set free_length [tcl::mathop::+ 0.0 {*}[lmap span $free {expr {[lindex $span 1] - [lindex $span 0]}}]]
set scan_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set step [expr {$free_length / [llength $scan_pins]}]
set offset [expr {$step / 2}]
foreach pin $scan_pins {
    set rest $offset
    foreach span $free {
        lassign $span low high
        if {$rest <= $high - $low} {
            break
        }
        set rest [expr {$rest - ($high - $low)}]
    }
    # on an M5 track
    set x [expr {0.012 + round(($low + $rest - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0.144] -pin_size {0.072 0.288}
    set offset [expr {$offset + $step}]
}

# OTHER PINS
foreach side {left right top bottom} {
    set names [lsearch -all -inline -not -regexp [dict get $sides $side] {^(clk_(a|b|fe)|scan_(in|out)\[\d+\])$}]
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
