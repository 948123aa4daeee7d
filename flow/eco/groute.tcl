source flow/common.tcl

# FUNCTIONAL ECO, THIRD SESSION: GUIDES FOR THE CHANGED NETS
# A global route of the repaired database without timing, with the global-route stage's
# layers and adjustments. On a routed database the global router routes only the nets
# without wires, around the wires of the others. Its extra passes against overflow are
# capped at ECO_CONGESTION_ITERATIONS: on the patch's 22,000 nets each pass took about a
# minute and left overflow after twenty, where the guides still serve the router, which
# settles local overflow itself; the congestion report records what is left.
read_db $build_dir/eco_repaired.odb
set block [ord::get_db_block]

# HELD NETS OVER NEW CELLS
# A released net whose M2 wire runs over a new cell can block that cell's pins: the route
# that kept every other wire ended trial a3 at 730 violations after 12 passes, most of them
# M2 shorts and end-of-line keep-outs at new pins, which the held wires left no room to
# mend. Such nets lose their wires here and are routed again with the changed nets.
source flow/eco_keep_wires.tcl
set released {}
set handle [open $build_dir/released_cells.txt]
while {[gets $handle name] >= 0} { dict set released $name 1 }
close $handle
set bin [expr {4 * [$block getDbUnitsPerMicron]}]
set bins {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
            dict lappend bins $column,$row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach shape [wire_shapes [$net getWire]] {
        foreach box [metal_boxes $shape] {
            lassign $box layer x1 y1 x2 y2
            if {$layer ne "M2"} continue
            for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin && !$hit} {incr column} {
                for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin && !$hit} {incr row} {
                    if {![dict exists $bins $column,$row]} continue
                    foreach cell [dict get $bins $column,$row] {
                        lassign $cell cx1 cy1 cx2 cy2
                        if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} break
        }
        if {$hit} break
    }
    if {$hit} { lappend freed $net }
}
foreach net $freed { odb::dbWire_destroy [$net getWire] }
set handle [open $build_dir/reports/freed_nets.txt w]
puts $handle "# written by flow/eco/groute.tcl: released nets whose M2 wire ran over a new cell, routed again"
foreach net $freed { puts $handle [$net getName] }
close $handle
puts "eco groute: [llength $freed] released nets with M2 over a new cell lose their wires"

set_routing_rules
global_route -allow_congestion -verbose -congestion_iterations [setting_from_env ECO_CONGESTION_ITERATIONS 10] \
    -congestion_report_file $build_dir/reports/congestion_eco.rpt
write_checkpoint eco_grouted
