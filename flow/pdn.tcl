# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# M7 BANDS
# The top reserves 56 of every 168 M7 tracks in vertical bands over the full
# height, starting at the block's west edge. The block puts no signal, strap
# or via on M7 inside a band.
set track [expr {0.064}]
set band_width [expr {$::env(M7_BAND_TRACKS) * $track}]
set band_pitch [expr {$::env(M7_BAND_PERIOD) * $track}]
set m7 [[ord::get_db_tech] findLayer M7]
set band_count 0
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $band_pitch}]} {
    set x_high [expr {min($x + $band_width, $die_width)}]
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x] 0 [ord::microns_to_dbu $x_high] [$die yMax]
    incr band_count
}

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 as in the kit, and a mesh of M8 and
# M9 over it with the block pins on M9. M7 carries only the joints between M6
# and M8, one pair in the free part of each band period.
set m7_offset [expr {$band_width + 1.5 - $::env(CORE_MARGIN)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch $band_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch [expr {2 * $band_pitch}] -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's default via arrays break the via spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Macro supply pins are M4 bars, joined from the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "power grid: $band_count M7 bands of $band_width um every $band_pitch um"
