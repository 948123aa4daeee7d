source flow/common.tcl
source flow/eco_keep_wires.tcl

# ECO ROUTE THAT KEEPS EVERY OTHER WIRE, SECOND SESSION: THE CHANGED NETS IN A SCRATCH DESIGN
# The design is read from the first session's DEF: read from the .odb and made special in
# the session, the installed flow's gcd example crashed the router in its second pass
# (segmentation fault). Every net but the changed ones becomes a special net with its wire's
# shapes as special wires, which the router treats as fixed, and the changed nets are routed
# from their guides. Nothing of this session is written back but the changed nets' wires
# (flow/eco_keep_splice.py).
set eco_dir [setting_from_env ECO_KEEP_DIR $build_dir/eco_keep]
foreach name {routed_nets.txt routed_nets.tsv routed_vias.txt routed_vias.tsv route_summary.txt route_drc.rpt} {
    file delete $eco_dir/$name
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/eco.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed {}
set handle [open $eco_dir/changed_nets.txt]
while {[gets $handle name] >= 0} {
    dict set changed $name 1
}
close $handle
set handle [open $eco_dir/nets.txt]
set exported [dict create {*}[read $handle]]
close $handle

# HELD NETS AS SPECIAL NETS
# The router skips corner spacing against special wires of shape type NONE (on gcd, seven
# corners of changed wires too close to held ones, which the checker found in the spliced
# database), and keeps it against any other type. A held net with a non-default rule has
# its metal drawn again, wider by the rule's extra spacing, since the router keeps a rule's
# spacing only around the nets that it routes.
set held 0
set shapes 0
set margins 0
set start [clock milliseconds]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        set rule_spacings [rule_spacings $net]
        foreach shape [wire_shapes $wire] {
            switch [lindex $shape 0] {
                segment - rect {
                    lassign $shape kind layer x1 y1 x2 y2
                    odb::dbSBox_create $special_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
                }
                via {
                    lassign $shape kind name x y
                    odb::dbSBox_create $special_wire [$block findVia $name] $x $y COREWIRE
                }
                tech_via {
                    lassign $shape kind name x y
                    odb::dbSBox_create $special_wire [$tech findVia $name] $x $y COREWIRE
                }
            }
            incr shapes
            dict for {layer spacings} $rule_spacings {
                lassign $spacings rule_spacing layer_spacing
                set extra [expr {$rule_spacing - $layer_spacing}]
                foreach box [metal_boxes $shape] {
                    lassign $box box_layer x1 y1 x2 y2
                    if {$box_layer ne $layer} continue
                    odb::dbSBox_create $special_wire [$tech findLayer $layer] [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                        [expr {$x2 + $extra}] [expr {$y2 + $extra}] COREWIRE
                    incr margins
                }
            }
        }
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "eco keep route: $held nets held as special nets with $shapes shapes and $margins rule margins\
    in [expr {([clock milliseconds] - $start) / 1000.0}] s"
if {$held != [dict get $exported held]} {
    error "eco keep route: the DEF gives $held nets with wires, the ECO's database [dict get $exported held]"
}

# DETAILED ROUTE OF THE CHANGED NETS
read_guides $eco_dir/eco.guide
set_routing_rules
set router_iterations [setting_from_env ROUTER_ITERATIONS $router_iterations]
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter $router_iterations -verbose 1

# ROUTED NETS
# Each changed net's wire as items, and every block via that they use with its boxes, for the
# splice into the ECO's database: as Tcl lists for the check, and as lines of tab-separated
# fields for the splice, which runs in Python (flow/eco_keep_splice.py), where an empty rule
# is '-'.
proc tsv_item {item} {
    return [join [lmap field $item { expr {$field eq "" ? "-" : $field} }] " "]
}
set routed_file [open $eco_dir/routed_nets.txt w]
set routed_tsv [open $eco_dir/routed_nets.tsv w]
set vias {}
set unrouted {}
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco keep route: changed net $name is not in the DEF" }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set items [wire_items $wire]
    foreach item $items {
        if {[lindex $item 0] eq "via"} { dict set vias [lindex $item 2] 1 }
    }
    puts $routed_file [list $name $items]
    puts $routed_tsv [join [concat [list $name] [lmap item $items { tsv_item $item }]] \t]
}
close $routed_file
close $routed_tsv
if {[llength $unrouted]} { error "eco keep route: [llength $unrouted] changed nets without wires, such as [lrange $unrouted 0 4]" }

set via_file [open $eco_dir/routed_vias.txt w]
set via_tsv [open $eco_dir/routed_vias.tsv w]
foreach name [dict keys $vias] {
    set boxes {}
    foreach box [[$block findVia $name] getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $via_file [list $name $boxes]
    puts $via_tsv [join [concat [list $name] [lmap box $boxes { join $box " " }]] \t]
}
close $via_file
close $via_tsv

if {![file exists $eco_dir/route_drc.rpt]} { error "eco keep route: the router wrote no $eco_dir/route_drc.rpt" }
set handle [open $eco_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set summary [open $eco_dir/route_summary.txt w]
puts $summary "routed [dict size $changed] held $held violations $markers"
close $summary
puts "eco keep route: [dict size $changed] changed nets routed around $held held nets, $markers router violations left"
