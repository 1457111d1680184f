source flow/settings.tcl

# Useful skew on the routed database: each register in SKEW_EARLY is clocked
# from the net above its leaf, one buffer stage earlier. The wires of the two
# nets go, and eco_route.tcl routes the database again. Outside the build:
# commit 63cc232 runs it as the stage 5_skew between 5_eco and 6_final.
read_db $build/5_eco.odb
set_parasitic_layers
set block [ord::get_db_block]

set moved 0
foreach name $::env(SKEW_EARLY) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "skew eco: no instance $name"
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "skew eco: $name is not clocked from a clock buffer"
    }
    set parent [[$driver findITerm A] getNet]
    foreach net [list $leaf $parent] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "skew eco: $name from [$leaf getName] to [$parent getName]"
    incr moved
}
puts "skew eco: $moved registers clocked one stage earlier"

write_stage 5_skew_edit
