source flow/settings.tcl

# SCRATCH DATABASE
# Read from the DEF that scripts/def_hold.py wrote, in which every held net is
# special wiring. Only the nets to route are regular nets.
read_lefs
read_def $::env(SCRATCH_DEF)
set block [ord::get_db_block]
set prefix [file rootname $::env(ROUTED_DEF)]

set nets {}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr held
    } else {
        lappend nets $net
    }
}
puts "hold route: [llength $nets] nets to route, $held special nets held"

# GLOBAL ROUTE
# The global router takes no capacity for special signal wires, only for
# supply nets, so the held wires are seen only through the layer adjustments
# of route_globally.
route_globally ${prefix}_congestion.rpt

set unguided {}
foreach net $nets {
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] nets have no guides, first [lrange $unguided 0 9]"
}

# DETAILED ROUTE
# A violation against a held wire can only be mended by routing that net
# too, so the router stops after 25 iterations. The routed DEF is written
# even with violations left: the caller splices it in, and routes the nets
# that the report names and their neighbours again in the next round.
file delete ${prefix}_drc.rpt $::env(ROUTED_DEF)
detailed_route -droute_end_iter 25 -output_drc ${prefix}_drc.rpt -drc_report_iter_step 10 -verbose 1
check_routed
set markers [drc_markers ${prefix}_drc.rpt]
write_def $::env(ROUTED_DEF)
puts "hold route: $markers violations"
if {$markers} {
    error "$markers violations left, see ${prefix}_drc.rpt"
}
