source flow/common.tcl
source flow/eco_keep_wires.tcl

# ECO ROUTE THAT KEEPS EVERY OTHER WIRE, THIRD SESSION: SPLICE
# Each net that the scratch session routed gets its wire rebuilt here, item by item, in the
# ECO's database, and no other wire is written.
set eco_input [setting_from_env ECO_KEEP_INPUT $build_dir/eco_grouted.odb]
set eco_output [setting_from_env ECO_KEEP_OUTPUT $build_dir/eco.odb]
set eco_dir [setting_from_env ECO_KEEP_DIR $build_dir/eco_keep]
if {![file exists $eco_dir/route_summary.txt]} { error "eco keep splice: no $eco_dir/route_summary.txt, so the scratch session did not end" }
read_db $eco_input
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# BLOCK VIAS
# A via that the router made in the scratch session is made here with the same boxes; one
# of the same name must have the same boxes.
set handle [open $eco_dir/routed_vias.txt]
while {[gets $handle line] >= 0} {
    lassign $line name boxes
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        puts "eco keep splice: via $name made"
        continue
    }
    set present {}
    foreach box [$via getBoxes] {
        lappend present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lsort $present] ne [lsort $boxes]} { error "eco keep splice: via $name differs from the scratch session's" }
}
close $handle

proc layer_rule {rule layer} {
    global block tech
    set definition [$block findNonDefaultRule $rule]
    if {$definition eq "NULL"} { set definition [$tech findNonDefaultRule $rule] }
    if {$definition eq "NULL"} { error "eco keep splice: no rule $rule" }
    return [$definition getLayerRule [$tech findLayer $layer]]
}

proc path_rule {rule layer} {
    return [expr {$rule eq "" ? {} : [list [layer_rule $rule $layer]]}]
}

# A new wire for the net from its items. Junction ids in the items are the scratch wire's,
# so each is mapped to the id that the encoder gives.
proc encode_wire {net items} {
    global block tech
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    foreach item $items {
        switch [lindex $item 0] {
            path {
                lassign $item kind layer type rule
                $encoder newPath [$tech findLayer $layer] $type {*}[path_rule $rule $layer]
            }
            junction {
                lassign $item kind junction layer type rule
                $encoder newPath [dict get $junctions $junction] $type {*}[path_rule $rule $layer]
            }
            short {
                lassign $item kind junction layer type rule
                $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type {*}[path_rule $rule $layer]
            }
            virtual {
                lassign $item kind junction layer type rule
                $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type {*}[path_rule $rule $layer]
            }
            point {
                lassign $item kind id x y extension
                # Four arguments, since with three the encoder takes the extension for a property.
                if {$extension eq ""} {
                    dict set junctions $id [$encoder addPoint $x $y]
                } else {
                    dict set junctions $id [$encoder addPoint $x $y $extension 0]
                }
            }
            via {
                lassign $item kind id name
                dict set junctions $id [$encoder addVia [$block findVia $name]]
            }
            tech_via {
                lassign $item kind id name
                dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
            }
            rect {
                lassign $item kind id dx1 dy1 dx2 dy2
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
            iterm {
                $encoder addITerm [$block findITerm [lindex $item 1]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $item 1]]
            }
        }
    }
    $encoder end
    return $wire
}

# CHANGED NETS
# A net in the scratch output that has a wire here loses it, and the check at the end fails
# on it if it was a held net.
set spliced 0
set replaced {}
set handle [open $eco_dir/routed_nets.txt]
while {[gets $handle line] >= 0} {
    lassign $line name items
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco keep splice: no net $name in $eco_input" }
    if {[$net getWire] ne "NULL"} {
        lappend replaced $name
        odb::dbWire_destroy [$net getWire]
    }
    set wire [encode_wire $net $items]
    if {[wire_items $wire] ne $items} { error "eco keep splice: the wire of $name decodes to other items than the scratch session's" }
    incr spliced
}
close $handle
if {[llength $replaced]} { puts "eco keep splice: [llength $replaced] nets had wires, which are replaced: [lrange $replaced 0 4]" }
puts "eco keep splice: $spliced wires spliced into the ECO's database"
write_db $eco_output
