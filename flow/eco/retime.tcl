# FUNCTIONAL ECO: A SECOND REPAIR, ON THE ROUTED ECO'S OWN WIRES
# The first repair (flow/eco/repair.tcl) judges every net on placement estimates, since the
# patch's nets have no wires yet. Routed around the held wires, those nets come out longer:
# on run eco1-2 the repair's +17.8 ps of setup and +10.0 ps of hold became -125.2 ps (TNS
# -52.6 ns) and -8.2 ps once routed and extracted, with 603 pins over their slew limit at SS,
# most of them inputs on new nets and the scan enables of new flops.
# This session runs the same repair, with the same rules for released cells, on the routed
# ECO (ECO_REPAIR_INPUT), with every net's parasitics extracted from its wires in place of
# repair.tcl's placement estimates; the nets that the repair changes take placement
# estimates from there on (its est::set_parasitics_src placement). The parasitics are those
# that flow/eco_report.tcl extracted from the routed ECO (ECO_REPAIR_SPEF), read at each
# corner: an extraction in this session would reorder the wires (junction and short paths),
# which the scripts that keep wires do not read (flow/eco_keep_wires.tcl). The reports keep
# repair.tcl's titles, so "estimated" in them means extracted before the repair. It runs in a
# build folder of its own, where flow/eco/groute.tcl and flow/eco/route_rounds.sh route the
# nets that it changed around every other wire, as for the patch.
set retime_spef [expr {[info exists ::env(ECO_REPAIR_SPEF)] ? $::env(ECO_REPAIR_SPEF) : ""}]
if {$retime_spef eq "" || ![file exists $retime_spef]} { error "eco retime: no extracted parasitics (ECO_REPAIR_SPEF)" }
rename estimate_parasitics estimate_parasitics_placement
proc estimate_parasitics {args} {
    global corners retime_spef
    foreach corner $corners {
        read_spef -corner $corner $retime_spef
    }
}
source flow/eco/repair.tcl

# ROOM AT THE PINS OF THE NETS TO ROUTE
# A pin of a net that is routed again needs room for its access. On run eco1-2 the route
# ended its rounds on a short between two inputs (B2 and C1) of an AO222x2 of the patch,
# whose nets this repair had changed, under M2 wires held from the patch's route. So every
# held net whose M2 metal comes within ECO_PIN_ROOM_UM (0.1 um, about three M2 tracks) of
# such a pin loses its wire and is routed with the changed nets. Freeing the M2 over every
# cell with such a pin instead took 18,947 held nets on eco1-2 (the scan enables and other
# nets of many sinks that the repair buffered reach 7,942 cells), more than the ECO's
# target for nets rerouted allows.
source flow/eco_keep_wires.tcl
set units [$block getDbUnitsPerMicron]
set room [expr {round([expr {[info exists ::env(ECO_PIN_ROOM_UM)] ? $::env(ECO_PIN_ROOM_UM) : 0.1}] * $units)}]
set bin [expr {4 * $units}]
set pin_bins {}
set to_route {}
set pins 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set to_route [$net getName] 1
    foreach term [$net getITerms] {
        set box [$term getBBox]
        set x1 [expr {[$box xMin] - $room}]
        set y1 [expr {[$box yMin] - $room}]
        set x2 [expr {[$box xMax] + $room}]
        set y2 [expr {[$box yMax] + $room}]
        incr pins
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                dict lappend pin_bins $column,$row [list $x1 $y1 $x2 $y2]
            }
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
                    if {![dict exists $pin_bins $column,$row]} continue
                    foreach pin [dict get $pin_bins $column,$row] {
                        lassign $pin px1 py1 px2 py2
                        if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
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
set handle [open $build_dir/reports/pin_room_nets.txt w]
puts $handle "# written by flow/eco/retime.tcl: held nets with M2 near a pin of a net to route, routed again"
foreach net $freed { puts $handle [$net getName] }
close $handle
puts "eco retime: [dict size $to_route] nets to route with $pins pins; [llength $freed] held nets with M2 near those pins lose their wires"
write_checkpoint $eco_output

# CELLS THAT STAY
# flow/eco/groute.tcl frees the held nets whose M2 wire runs over a cell that is not in
# released_cells.txt; here that is every cell that this repair added, moved or resized.
set handle [open $build_dir/released_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        puts $handle $name
    }
}
close $handle
