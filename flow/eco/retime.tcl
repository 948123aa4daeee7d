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

# CELLS THAT STAY
# flow/eco/groute.tcl frees the held nets whose M2 wire runs over a cell that is not in
# released_cells.txt. Here that is every cell that this repair added, moved or resized, and
# every cell with a pin on a net that is routed again: such a pin needs room for its access
# as much as a new cell's. On run eco1-2, with the first kind alone, the route ended its
# rounds on a short between two inputs (B2 and C1) of an AO222x2 of the patch, whose nets
# this repair changed, under M2 wires held from the patch's route.
set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        foreach term [$net getITerms] { dict set to_route [[$term getInst] getName] 1 }
    }
}
set stay 0
set handle [open $build_dir/released_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
        && ![dict exists $to_route $name]} {
        puts $handle $name
        incr stay
    }
}
close $handle
puts "eco retime: [dict size $to_route] cells with a pin on a net to route, $stay cells whose M2 neighbours stay"
