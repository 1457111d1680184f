source flow/settings.tcl

read_lefs
read_verilog $build/1_synth.v
link_design $design
dont_use_cells

# CORE SIZE
# Synthesized cells plus macros at the planned utilization, 1.6:1 wide, in
# whole rows and sites.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTIL)}]
set core_height [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $::env(CORE_ASPECT) / $site_width) * $site_width}]

# The outline is fixed at RTL freeze. Once it is set, later netlists keep it.
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set size [open $reports/floorplan_size.txt w]
puts $size [format "cell_area_um2 %.1f" $cell_area]
puts $size [format "macro_area_um2 %.1f" $macro_area]
puts $size [format "core_um %.3f x %.3f" $core_width $core_height]
puts $size [format "die_um %.3f x %.3f" $die_width $die_height]
puts $size [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $size

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
source flow/scan.tcl

# MACROS AND PINS
source flow/macros.tcl
source flow/pins.tcl

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 2 -halo_width_y 2

# CLOCK UNIT
# The clock unit is placed here and fixed before global placement, just
# inside the south edge between the clk_a and clk_b pins. The clock path
# takes the lowest row, centred, with the OR gate between the two source
# gates. The controller and the reset synchronizers fill the rows above.
# Two free sites follow every cell, because the tree builder later widens
# the OR gate and puts a buffer beside the mux controller.
set block [ord::get_db_block]
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set clock_path {
    u_clk/u_test_gate.u_cell u_clk/u_a_gate.u_cell u_clk/u_core_or.u_cell u_clk/u_b_gate.u_cell
    u_clk/u_div_q u_clk/u_cfg_clk_mux.u_sel_inv u_clk/u_cfg_clk_mux.u_cell
    u_clk/u_fe_clk_mux.u_sel_inv u_clk/u_fe_clk_mux.u_cell
    u_clk/u_core_out_buf.g_x4.u_cell u_clk/u_cfg_out_buf.g_x4.u_cell
}
set controller {}
foreach inst [$block getInsts] {
    if {[string match u_clk/* [$inst getName]] && [$inst getName] ni $clock_path} {
        lappend controller [$inst getName]
    }
}
if {[llength $controller] == 0} {
    error "no clock unit cells found under u_clk"
}
set controller [lsort -dictionary $controller]

set gap [expr {2 * [ord::microns_to_dbu $site_width]}]
set window [ord::microns_to_dbu 20.0]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [ord::microns_to_dbu $centre] - $window / 2 && [$box xMax] > [ord::microns_to_dbu $centre] + $window / 2} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -index 0 $rows]
set row_index 0
foreach name [concat $clock_path $controller] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock unit: no instance $name"
    }
}

# Each row is filled from the left edge of its window. The first row's
# window is only as wide as the clock path, so that the path is centred.
set queue [concat $clock_path $controller]
set path_width 0
foreach name $clock_path {
    incr path_width [expr {[[[$block findInst $name] getMaster] getWidth] + $gap}]
}
set width $path_width
while {[llength $queue]} {
    if {$row_index >= [llength $rows]} {
        error "clock unit: out of rows"
    }
    set row [lindex $rows $row_index 1]
    set row_y [lindex [$row getOrigin] 1]
    set row_x [lindex [$row getOrigin] 0]
    set pitch [[$row getSite] getWidth]
    set low [expr {[ord::microns_to_dbu $centre] - $width / 2}]
    set low [expr {$row_x + (($low - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set high [expr {$low + $width}]

    # taps already placed in this row
    set taken {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            continue
        }
        set box [$other getBBox]
        if {[$box yMin] <= $row_y && [$box yMax] > $row_y && [$box xMax] > $low && [$box xMin] < $high + $window} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }

    set x $low
    while {[llength $queue]} {
        set inst [$block findInst [lindex $queue 0]]
        set cell_width [[$inst getMaster] getWidth]
        foreach span $taken {
            lassign $span span_low span_high
            if {$x < $span_high && $x + $cell_width > $span_low} {
                set x [expr {$row_x + (($span_high - $row_x + $pitch - 1) / $pitch) * $pitch}]
            }
        }
        if {$x + $cell_width > $high} {
            break
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $cell_width + $gap}]
        set queue [lrange $queue 1 end]
    }
    incr row_index
    set width $window
}
set unit_rows $row_index
puts "clock unit: [expr {[llength $clock_path] + [llength $controller]}] cells fixed in $unit_rows rows at x [format %.2f $centre]"

# POWER GRID
source flow/pdn.tcl
check_supplies

write_stage 2_floorplan
