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
# nets that it changed, with every net that the first route routed, around the released
# wires, as for the patch.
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

# THE FIRST ROUTE'S NETS ROUTED AGAIN, WITH THIS REPAIR'S
# On run eco1-2 the nets that this repair changed were routed alone around every other
# wire, the first route's among them, and three ways of doing so failed: the rounds ended on
# two shorts at an AO222x2 of the patch whose changed inputs had no room under M2 held from
# the patch's route; freeing the M2 over every cell with a pin to route took 18,947 held
# nets; freeing the M2 within 0.1 um of such pins took 17,128, with 26,431 violations after
# the router's first pass. Here every net that the first route routed (its rounds' lists,
# ECO_ROUTED_NETS) loses its wire as well, so that the patch's nets and this repair's are
# routed together around the released wires alone, as the first route's nets were: that
# route ended with no violation after nine passes. The nets rerouted against the release
# are then the first route's and this repair's, with no held released net freed for a pin
# of another net.
set routed_list [expr {[info exists ::env(ECO_ROUTED_NETS)] ? $::env(ECO_ROUTED_NETS) : ""}]
if {$routed_list eq "" || ![file exists $routed_list]} { error "eco retime: no list of the first route's nets (ECO_ROUTED_NETS)" }
set handle [open $routed_list]
set listed 0
set gone 0
set destroyed 0
while {[gets $handle name] >= 0} {
    if {$name eq "" || [string index $name 0] eq "#"} continue
    incr listed
    if {![dict exists $pins_before $name]} { error "eco retime: $routed_list names $name, which is no net of $eco_input" }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr gone
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
close $handle
if {!$listed} { error "eco retime: $routed_list lists no net" }
set to_route 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr to_route
    }
}
puts "eco retime: $listed nets of the first route, $destroyed of them lose their wires here, $gone removed by the repair;\
    $to_route nets without wires"
write_checkpoint $eco_output

# CELLS THAT STAY
# flow/eco/groute.tcl frees the held nets whose M2 wire runs over a cell that is not in
# released_cells.txt: here every cell of the patch (ECO_RELEASED leaves them out, as for the
# first route) and every cell that this repair added, moved or resized.
set handle [open $build_dir/released_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        puts $handle $name
    }
}
close $handle
