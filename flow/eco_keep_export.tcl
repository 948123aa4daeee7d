source flow/common.tcl
source flow/eco_keep_wires.tcl

# ECO ROUTE THAT KEEPS EVERY OTHER WIRE, FIRST SESSION: DEF AND GUIDES
# The ECO's database has its changed nets without wires and with guides from a global route,
# and every other net with its wire. The router moves wires of nets that it does not route,
# whatever their wire type or dont_touch, so it routes the changed nets in a scratch session
# from this DEF, where every other net is a special net (flow/eco_keep_route.tcl).
set eco_input [setting_from_env ECO_KEEP_INPUT $build_dir/eco_grouted.odb]
set eco_dir [setting_from_env ECO_KEEP_DIR $build_dir/eco_keep]
file mkdir $eco_dir
# A session that stops leaves the files of an earlier run behind, which the splice must not take.
foreach name {routed_nets.txt routed_nets.tsv routed_vias.txt routed_vias.tsv route_summary.txt route_drc.rpt after_drc.rpt} {
    file delete $eco_dir/$name
}
read_db $eco_input
set block [ord::get_db_block]

# NETS TO ROUTE AND TO HOLD
# Each held net's wire is written out as items, which the check compares at the end. Its
# guides go in this session alone, so that the guide file holds the changed nets only.
set changed_file [open $eco_dir/changed_nets.txt w]
set held_file [open $eco_dir/held_wires.txt w]
set changed_nets {}
set held 0
set single 0
set missing {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts $held_file [list [$net getName] [wire_items $wire]]
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        incr held
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {![llength [$net getGuides]]} { lappend missing [$net getName] }
        puts $changed_file [$net getName]
        lappend changed_nets $net
    } else {
        incr single
    }
}
close $changed_file
close $held_file
if {[llength $missing]} {
    error "eco keep export: [llength $missing] changed nets have no guides, such as [lrange $missing 0 4]"
}
set changed [llength $changed_nets]
if {$changed == 0} { error "eco keep export: $eco_input has no net without a wire" }

set counts [open $eco_dir/nets.txt w]
puts $counts "changed $changed held $held single $single"
close $counts
puts "eco keep export: $changed changed nets to route, $held nets held with their wires, $single nets of one pin"

# DEF AND GUIDES
write_def $eco_dir/eco.def
write_guides $eco_dir/eco.guide

# CHECKER BEFORE THE ROUTE
# The router's checker finds violations in a routed database that the router did not count
# (five on the installed flow's gcd example, among nets that its test ECO does not touch),
# so the check at the end fails only on those that are not found here. Both run over the
# changed nets' guides and pins and a micron around them.
set area {}
foreach net $changed_nets {
    set boxes [lmap guide [$net getGuides] { $guide getBox }]
    foreach term [$net getITerms] {
        foreach geometry [$term getGeometries] { lappend boxes [lindex $geometry 1] }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
    }
    foreach box $boxes {
        if {![llength $area]} { set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
set margin [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $area x1 y1 x2 y2
set area [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
set area_file [open $eco_dir/check_area.txt w]
puts $area_file $area
close $area_file
# ECO_KEEP_CHECKER=0 leaves the checker out, here and in the check at the end: on ECO 1, whose
# changed nets reach over the whole die, it held 39.5 GB before it was stopped, as much as a
# route of the whole design. The sign-off's drc then judges the layout alone.
file delete $eco_dir/before_drc.rpt
if {[setting_from_env ECO_KEEP_CHECKER 1]} {
    set_routing_rules
    drt::check_drc -box $area -output_file $eco_dir/before_drc.rpt
    if {![file exists $eco_dir/before_drc.rpt]} { error "eco keep export: the checker wrote no $eco_dir/before_drc.rpt" }
}
