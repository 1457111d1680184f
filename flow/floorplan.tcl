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

# CLOCK UNIT
# The clock unit is fenced in a small cluster just inside the south edge,
# below the core centre, between the clk_a and clk_b pins.
set block [ord::get_db_block]
set cluster [odb::dbRegion_create $block clock_unit]
$cluster setRegionType EXCLUSIVE
set centre [expr {$margin + $core_width / 2}]
odb::dbBox_create $cluster [ord::microns_to_dbu [expr {$centre - 8.0}]] [ord::microns_to_dbu $margin] \
    [ord::microns_to_dbu [expr {$centre + 8.0}]] [ord::microns_to_dbu [expr {$margin + 20 * $row_height}]]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_clk/* [$inst getName]]} {
        $cluster addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "no clock unit cells found under u_clk"
}

# TAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 2 -halo_width_y 2

# POWER GRID
source flow/pdn.tcl
check_supplies

write_stage 2_floorplan
