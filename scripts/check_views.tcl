set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set name bsr_${mode}_$corner
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/bsr.lef"}]
set lib [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/$name.lib"}]
# A model arc may be below the block's own margin by the first figure and
# above it by the second, in ps. The tool takes an output's extra load
# through the driver alone and not through the wire to the port, which
# makes its output delays pessimistic by some ps.
set optimism 1.0
set pessimism 25.0

set failures {}
proc fail {message} {
    lappend ::failures $message
}

proc finish {} {
    if {[llength $::failures]} {
        foreach message [lrange $::failures 0 29] {
            puts "FAIL $message"
        }
        puts "views check $::name: FAIL, [llength $::failures] faults"
        exit 1
    }
    puts "views check $::name: PASS"
    exit 0
}

# BLOCK PORTS
# Taken from the final netlist, bit by bit.
set channel [open $views/bsr.v r]
set text [read $channel]
close $channel
set block_ports [dict create]
foreach {line direction high low port} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
    if {$high eq ""} {
        dict set block_ports $port $direction
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set block_ports "$port\[$bit\]" $direction
    }
}
if {![dict size $block_ports]} {
    fail "no ports found in $views/bsr.v"
    finish
}

# TOP
read_lef $::env(TECH_LEF)
read_lef [lindex $::env(CELL_LEFS) 0]
read_lef $lef
read_liberty $lib
read_verilog tests/cases/views_top.v
if {[catch {link_design views_top} message]} {
    fail "the top does not link: $message"
    finish
}

set master [[ord::get_db] findMaster bsr]
if {$master eq "NULL"} {
    fail "the abstract has no macro bsr"
    finish
}
set width [$master getWidth]
set height [$master getHeight]
set margin 10.8
set top_width [expr {[ord::dbu_to_microns $width] + 2 * $margin}]
set top_height [expr {[ord::dbu_to_microns $height] + 2 * $margin}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $top_width $top_height] \
    -core_area [list 1.0 1.0 [expr {$top_width - 1.0}] [expr {$top_height - 1.0}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name u_bsr -location [list $margin $margin] -orientation R0
set inst [[ord::get_db_block] findInst u_bsr]
if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "u_bsr is not placed"
}

# PINS
# Each port of the block must be a pin of the abstract with the same
# direction, on the edge that its interface is planned for, and joined to the
# top's net of the same name.
set edges {
    west {clk_fe rst_fe_n fe0_* fe1_*}
    east {fft_* clk_core_out ce_*}
    north {axi_* rst_cfg_n clk_cfg_out sym_strobe}
    south {clk_a clk_b clk_sel clk_sel_ack rst_n rst_core_n scan_clk scan_en test_mode scan_in* scan_out*}
}
proc planned_edge {port} {
    foreach {edge patterns} $::edges {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $edge
            }
        }
    }
    return none
}

set pins [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supplies "$pin [$mterm getSigType] [join [lsort -unique $layers] ,]"
        continue
    }
    set box [$mterm getBBox]
    set found {}
    if {[$box xMin] <= 0} {
        lappend found west
    }
    if {[$box xMax] >= $width} {
        lappend found east
    }
    if {[$box yMin] <= 0} {
        lappend found south
    }
    if {[$box yMax] >= $height} {
        lappend found north
    }
    dict set pins $pin [list [string tolower [$mterm getIoType]] $found]
}

set counted 0
set on_edge [dict create west 0 east 0 north 0 south 0]
dict for {port direction} $block_ports {
    if {![dict exists $pins $port]} {
        fail "port $port of the block has no pin in the abstract"
        continue
    }
    lassign [dict get $pins $port] pin_direction found
    if {$pin_direction ne $direction} {
        fail "pin $port is $pin_direction in the abstract and $direction in the block"
    }
    set edge [planned_edge $port]
    if {$found ne [list $edge]} {
        fail "pin $port lies on [expr {[llength $found] ? [join $found ,] : "no edge"}], planned $edge"
    } else {
        dict incr on_edge $edge
    }
    set model_pin [sta::find_pin "u_bsr/$port"]
    if {$model_pin eq "NULL" || $model_pin eq ""} {
        fail "port $port of the block has no pin in the model"
    } elseif {[sta::pin_direction $model_pin] ne $direction} {
        fail "pin $port is [sta::pin_direction $model_pin] in the model and $direction in the block"
    }
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $port} {
        fail "pin $port of u_bsr is not joined to the top's $port"
    }
    incr counted
}
dict for {pin entry} $pins {
    if {![dict exists $block_ports $pin]} {
        fail "pin $pin of the abstract is no port of the block"
    }
}
foreach supply {{VDD POWER} {VSS GROUND}} {
    if {[lsearch -glob $supplies "[join $supply] M9"] < 0} {
        fail "supply pin [lindex $supply 0] is missing or not on M9 alone: $supplies"
    }
}

# OBSTRUCTIONS
# M1 to M6 and M8 are blocked whole. On M7 every band of the top's
# reservation is free and the rest is blocked.
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitch]
set band_width [expr {$::env(M7_BAND_TRACKS) * $pitch}]
set band_pitch [expr {$::env(M7_BAND_PERIOD) * $pitch}]
set blocked [dict create]
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
    set whole 0
    foreach box [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
        lassign $box x_low y_low x_high y_high
        if {$x_low <= 0 && $y_low <= 0 && $x_high >= $width && $y_high >= $height} {
            set whole 1
        }
    }
    if {!$whole} {
        fail "$layer is not blocked over the whole block"
    }
}
set m7_boxes [expr {[dict exists $blocked M7] ? [dict get $blocked M7] : {}}]
set bands 0
set spans 0
for {set x 0} {$x < $width} {incr x $band_pitch} {
    set band_high [expr {min($x + $band_width, $width)}]
    foreach box $m7_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x_low < $band_high && $x_high > $x} {
            fail "an M7 obstruction from [ord::dbu_to_microns $x_low] to [ord::dbu_to_microns $x_high] um covers the band at [ord::dbu_to_microns $x] um"
        }
    }
    incr bands
    set span_high [expr {min($x + $band_pitch, $width)}]
    if {$span_high <= $band_high} {
        continue
    }
    set covered 0
    foreach box $m7_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x_low <= $band_high && $x_high >= $span_high && $y_low <= 0 && $y_high >= $height} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "M7 between [ord::dbu_to_microns $band_high] and [ord::dbu_to_microns $span_high] um is not blocked"
    }
    incr spans
}

# ARCS
# The model in the top is read through the timing graph, at the output load
# that the block's constraints give.
set_load 5.0 [all_outputs]
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}
set arcs [dict create]
set worst_arcs [dict create]
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_bsr]]] {
    set from [string range [get_full_name [$edge from_pin]] 6 end]
    set to [string range [get_full_name [$edge to_pin]] 6 end]
    set role [$edge role]
    foreach arc [$edge timing_arcs] {
        set value [ps [tcl::mathfunc::max {*}[$edge arc_delays $arc]]]
        dict set arcs $to $role $from "[$arc from_edge_name]:[$arc to_edge_name]" $value
        if {![dict exists $worst_arcs $to $role $from] || $value > [dict get $worst_arcs $to $role $from]} {
            dict set worst_arcs $to $role $from $value
        }
    }
}

# BUDGETS
# Each port that the block's constraints time in this mode must have the
# arc that carries its check or delay, to the pin of the clock that drives
# it, with the block's own margin. The slack at the budget follows from the
# model's value. Outputs carry one delay, so their hold is not compared.
set interfaces {
    ingress {fe0_* fe1_*}
    fft {fft_*}
    estimator {ce_*}
    strobe {sym_strobe}
    axi {axi_*}
    scan {scan_in* scan_out*}
}
proc interface_of {port} {
    foreach {interface patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $interface
            }
        }
    }
    return other
}

set compared 0
set bounded 0
set lowest 0.0
set highest 0.0
set summary [dict create]
set channel [open [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : "$views/${name}_ports.txt"}] r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] port direction check clock master edge port_time margin slack
    if {$check eq "path_delay"} {
        incr bounded
        continue
    }
    set role [expr {$direction eq "input" ? $check : "Reg Clk to Q"}]
    if {![dict exists $worst_arcs $port $role $master]} {
        fail "$port has no [expr {$direction eq "input" ? "$check arc" : "clock-to-output arc"}] from $master in the model"
        continue
    }
    if {[string match clock_* $check]} {
        set key "$edge:[string range $check 6 end]"
        if {![dict exists $arcs $port $role $master $key]} {
            fail "$port has no arc from the $edge edge of $master to its [string range $check 6 end] in the model"
            continue
        }
        set value [dict get $arcs $port $role $master $key]
    } elseif {$direction eq "output" && $check eq "hold"} {
        continue
    } else {
        set value [dict get $worst_arcs $port $role $master]
    }
    set difference [expr {$value - $margin}]
    set lowest [expr {min($lowest, $difference)}]
    set highest [expr {max($highest, $difference)}]
    if {$difference < -$optimism || $difference > $pessimism} {
        fail "$port $check arc from $master is [format %.2f $value] ps in the model and [format %.2f $margin] ps in the block"
    }
    incr compared
    if {[string match clock_* $check]} {
        continue
    }
    set interface [interface_of $port]
    set model_slack [expr {$slack - $difference}]
    set key "$interface $check"
    if {![dict exists $summary $key] || $model_slack < [lindex [dict get $summary $key] 1]} {
        dict set summary $key [list [expr {[dict exists $summary $key] ? [lindex [dict get $summary $key] 0] + 1 : 1}] $model_slack $port]
    } else {
        dict set summary $key [lreplace [dict get $summary $key] 0 0 [expr {[lindex [dict get $summary $key] 0] + 1}]]
    }
}
close $channel
if {$compared == 0} {
    fail "no port of the block has a budget in $mode"
}

# REPORT
puts "views check $name"
puts "pins: $counted block ports, [dict size $pins] signal pins in the abstract, supplies [join $supplies {; }]"
puts "edges: [join [lmap {edge count} $on_edge {list $edge $count}] {, }]"
puts "obstructions: M1 to M6 and M8 whole, M7 with $bands bands free and $spans spans blocked"
puts "arcs: $compared compared with the block's margins, model from [format %.2f $lowest] to [format %+.2f $highest] ps off, $bounded port paths bounded by set_max_delay only"
puts "slack at the budgets through the model, without derates or uncertainty:"
puts [format "%-10s %-6s %6s %12s  %s" interface check ports "slack (ps)" "worst port"]
foreach key [lsort [dict keys $summary]] {
    lassign [dict get $summary $key] count model_slack port
    puts [format "%-10s %-6s %6d %12.1f  %s" {*}$key $count $model_slack $port]
}
finish
