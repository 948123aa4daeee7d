# FUNCTIONAL ECO: A THIRD REPAIR, ON THE SWAPPED ECO'S OWN WIRES, WITH EVERY WIRE KEPT
# On run eco1-3 the second repair (flow/eco/retime.tcl) met its targets on the first
# route's extracted parasitics, and then lost them when every net of the first route was
# routed again with its own: -118.0 ps, and -43.3 ps (4 endpoints) with 116 pins over their
# slew limit at SS after the threshold swaps. The misses left are few: scan enables of the
# patch's syndrome flops, inputs of a few gates behind long nets, and one path whose OR3
# drives 22 fF. This repair mends them on the swapped database's extracted parasitics
# (ECO_REPAIR_SPEF, written by flow/eco_swap_report.tcl from the same database, for the reason
# that flow/eco/retime.tcl gives), by the rules of flow/eco/repair.tcl, and every wire that
# it does not change stays: only the nets that it changes are routed, around all the others.
# Every net that it does not change is judged on its extracted wires, and the nets that it
# changes on placement estimates, with the margins of the Makefile's ECO_MEND_* settings
# (ECO_SETUP_MARGIN and ECO_SLEW_MARGIN here).
set mend_spef [expr {[info exists ::env(ECO_REPAIR_SPEF)] ? $::env(ECO_REPAIR_SPEF) : ""}]
if {$mend_spef eq "" || ![file exists $mend_spef]} { error "eco mend: no extracted parasitics (ECO_REPAIR_SPEF)" }
rename estimate_parasitics estimate_parasitics_placement
set weak_drivers {}
proc estimate_parasitics {args} {
    global corners mend_spef
    foreach corner $corners {
        read_spef -corner $corner $mend_spef
    }
    global weak_drivers_done
    if {![info exists weak_drivers_done]} {
        find_weak_drivers
        buffer_weak_drivers
        set weak_drivers_done 1
    }
}

# WEAK RELEASED DRIVERS OF LONG NETS ON FAILING PATHS
# After eco1-3's routes, the paths that fail setup at SS run from pointers[16] to the PE
# inputs of g_path[0]: each ends in a released OR3x1 whose single load, an OA211x2, lies
# 58 um away, so that the OR3x1 drives 19 to 22.5 fF and the OA211x2 sees 160 to 190 ps of
# slew (80 and 130 ps of delay). Release 1.1 had the same gates with 16.7 fF (+6.4 ps); the
# ECO's routes around the held wires made the wire longer, and the repair, which may not
# widen a released cell, swapped the OA211x2's pins, which its placement estimate of the net
# judged enough (+10.8 ps) and the route did not (-44.1 ps on eco1-5, -34.0 on eco1-6). Here,
# before the repair, every path that misses the setup margin on the extracted parasitics is
# read, and each released driver on it of the weakest drives (x1 and below) whose net, of
# at most two loads, holds 15 fF or more gets an SLVT BUFx4 beside it before the repair, so
# that it drives the buffer's pin and the buffer the wire. In a session outside the flow on
# eco1-3's swapped database, four such buffers took the worst slack from -43.3 to -12.2 ps
# with their nets' wires not yet estimated; the repair then works on the rest.
proc find_weak_drivers {} {
    global weak_drivers build_dir
    set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 25}]
    set listing $build_dir/reports/mend_paths_before.txt
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
        -fields {cap fanout} -digits 1 > $listing
    set handle [open $listing]
    set paths 0
    while {[gets $handle line] >= 0} {
        if {[string match "Startpoint:*" $line]} { incr paths }
        if {![regexp {^\s*([0-9]+)\s+([0-9.]+)(?:\s+[-0-9.]+){2} [v^] (\S+)/(\S+) \((\S+)\)$} $line \
                -> fanout capacitance inst pin master]} continue
        if {$fanout > 2 || $capacitance < 15.0 || ![regexp {x1_|xp[0-9]+_} $master]} continue
        dict set weak_drivers $inst $pin
    }
    close $handle
    puts "eco mend: $paths paths within $margin ps of setup before the repair, [dict size $weak_drivers] weak drivers of long nets on them"
}
# Legalises the given cells with every other placed cell locked.
proc legalise_alone {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Each weak driver gets its BUFx4 before the repair starts, so that the repair judges the
# paths with it: placed at the driver and legalised with every other cell locked. Its two
# nets lose their wires after the repair. Released cells are those of ECO_RELEASED.
set driver_buffers {}
set weak_driver_nets {}
proc buffer_weak_drivers {} {
    global weak_drivers driver_buffers weak_driver_nets build_dir
    set block [ord::get_db_block]
    set released {}
    set handle [open $::env(ECO_RELEASED)]
    while {[gets $handle name] >= 0} { dict set released $name 1 }
    close $handle
    set buffered_report {}
    set index 0
    dict for {name pin} $weak_drivers {
        set inst NULL
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
            if {[set inst [$block findInst $candidate]] ne "NULL"} break
        }
        if {$inst eq "NULL"} { error "eco mend: weak driver $name is no cell of the database" }
        if {![dict exists $released [$inst getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -location [list $x $y] \
            -buffer_name eco1_mend_buffer_$index -net_name eco1_mend_net_$index
        incr index
        # The driver's net now feeds the new buffer alone (insert_buffer may give the driver
        # the new net and the loads the old one).
        set driven [[$inst findITerm $pin] getNet]
        set sinks {}
        foreach term [$driven getITerms] {
            if {[$term isInputSignal]} { lappend sinks [$term getInst] }
        }
        set added [lindex $sinks 0]
        if {[llength $sinks] != 1 || [[$added getMaster] getName] ne "BUFx4_ASAP7_75t_SL"} {
            error "eco mend: insert_buffer on [$net getName] left [$inst getName] driving [llength $sinks] loads"
        }
        lappend driver_buffers $added
        lappend weak_driver_nets [$driven getName] [[[$added findITerm Y] getNet] getName]
        lappend buffered_report "[$inst getName]/$pin: [$net getName]"
    }
    if {[llength $driver_buffers]} {
        set_routing_rules
        legalise_alone $driver_buffers
    }
    set handle [open $build_dir/reports/weak_drivers.txt w]
    puts $handle "# written by flow/eco/mend.tcl: weak released drivers of long nets on paths within the setup margin, buffered"
    foreach line $buffered_report { puts $handle $line }
    close $handle
    puts "eco mend: [llength $driver_buffers] weak drivers of long nets buffered"
}

# No incremental global route around the repair: on run eco1-4 its end took the wires of 35
# nets whose pins and cells the repair left as they were (three clock leaves and three
# scan-enable nets of up to 87 sinks among them), and their new routes around every held wire came out longer
# (the scan enables' slew rose from 408 to 459 ps at SS). The repair judges the nets that it
# changes on placement estimates, which need no global route, and flow/eco/groute.tcl
# gives guides to every net without a wire.
rename global_route global_route_of_the_tool
proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
        puts "eco mend: global_route $args left out"
        return
    }
    global_route_of_the_tool {*}$args
}
# Setup passes without sizing. flow/eco/repair.tcl's first setup pass sizes freely and then
# sizes every released cell that it widened back to its released master; the resizer has
# by then put placement estimates on that cell's nets in place of their extracted
# parasitics, and the passes after it judge those nets short. On run eco1-5 the repair
# reported +10.8 ps, and the route then gave -44.1 ps on eco1-3's worst path, unchanged: a
# released OR3x1 there drives 22.5 fF of wire, the first thing that a sizing pass widens,
# and 5 released cells were sized back after that pass. Here every setup pass takes
# repair.tcl's sequence without sizing.
rename repair_timing repair_timing_of_the_tool
proc repair_timing {args} {
    if {"-setup" in $args && "-sequence" ni $args} {
        lappend args -sequence "buffer,swap,clone,split,vt_swap"
        puts "eco mend: repair_timing $args"
    }
    repair_timing_of_the_tool {*}$args
}
source flow/eco/repair.tcl
source flow/eco_keep_wires.tcl

# The weak drivers' buffers, placed and legalised in the hook above, count as cells that this
# repair added; their nets lose their wires here, unless the repair changed them already.
foreach name $weak_driver_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# SCAN-ENABLE LEAVES THAT THE PATCH OVERLOADED
# The test-control trees (flow/test_control_tree.tcl) give a leaf buffer at most 32 loads in
# a small region, and their nets and buffers are dont_touch, so
# that repair leaves them as built. The apply stage hangs each new flop on the scan enable
# of the nearest released flop, and one leaf of eco1-3 grew to 86 loads (113 fF on a BUFx4):
# its 86 SE pins were most of eco1-3's and eco1-4's slew misses at SS (408 to 478 ps against
# 320 ps, more each time the net was routed again). Such a leaf is split here as the tree was
# built: its loads in groups of at most the tree's fanout, by halving along the longer side
# (the span is left free: a leaf of 58 loads spread by the patch would split into groups of one
# and two), the old leaf keeping the group nearest to it, and
# each other group on a new leaf of the same master at the group's centre, driven by the
# old leaf's own input net, so that every SE pin stays at the same depth of the tree. The
# tree sized its leaves for half the slew limit, so a leaf is split only past one and a half
# times the fanout: after eco1-3's route 74 leaves had 33 to 86 loads, and the one of 86
# alone had pins over the limit (the next, 58 and 58).
set mend_leaf_fanout 32
set mend_leaf_split [expr {$mend_leaf_fanout * 3 / 2}]
proc load_point {term} {
    set box [[$term getInst] getBBox]
    return [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc halve_points {points fanout} {
    if {[llength $points] <= $fanout} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_points [lrange $sorted 0 $half-1] $fanout] [halve_points [lrange $sorted $half end] $fanout]]
}
proc points_centre {points} {
    set count [llength $points]
    return [list [expr {round([::tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 1 }]] / $count)}] \
        [expr {round([::tcl::mathop::+ 0.0 {*}[lmap point $points { lindex $point 2 }]] / $count)}]]
}
set new_leaves {}
set split_report {}
foreach leaf [$block getInsts] {
    if {![regexp {^(scan_en|test_mode)_tree_1_[0-9]+$} [$leaf getName]]} continue
    set output [$leaf findITerm Y]
    set input [$leaf findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        error "eco mend: test-control leaf [$leaf getName] is not connected"
    }
    set leaf_net [$output getNet]
    set loads {}
    foreach term [$leaf_net getITerms] {
        if {[$term isInputSignal]} { lappend loads [load_point $term] }
    }
    if {[llength $loads] <= $mend_leaf_split} continue
    set groups [halve_points $loads $mend_leaf_fanout]
    set leaf_box [$leaf getBBox]
    set leaf_x [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2}]
    set leaf_y [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2}]
    set distances [lmap group $groups {
        lassign [points_centre $group] x y
        expr {abs($x - $leaf_x) + abs($y - $leaf_y)}
    }]
    set kept_group [lindex [lsort -real -indices $distances] 0]
    set feed_net [$input getNet]
    $leaf_net setDoNotTouch 0
    $feed_net setDoNotTouch 0
    set index 0
    foreach group $groups {
        if {$index == $kept_group} {
            incr index
            continue
        }
        set name [$leaf getName]_eco1_$index
        incr index
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block ${name}_y]
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $net
        foreach point $group {
            set term [lindex $point 0]
            $term disconnect
            $term connect $net
        }
        lassign [points_centre $group] x y
        set master [$buffer getMaster]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 1
        lappend new_leaves $buffer
    }
    foreach net [list $leaf_net $feed_net] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net setDoNotTouch 1
    }
    lappend split_report "[$leaf getName]: [llength $loads] loads in [llength $groups] leaves of\
        [join [lmap group $groups { llength $group }] {, }] loads"
}
set new_cells $new_leaves
if {[llength $new_cells]} {
    legalise_alone $new_cells
    check_placement
}
# The new leaves take their supply pins before they become dont_touch, as the tree's own do:
# global_connect skips a dont_touch cell (ODB-0383), and on run eco1-7 sign-off's grid check
# found the six new leaves' VDD and VSS pins on no net.
global_connect
foreach buffer $new_leaves { $buffer setDoNotTouch 1 }
set handle [open $build_dir/reports/split_leaves.txt w]
puts $handle "# written by flow/eco/mend.tcl: test-control leaves with more than $mend_leaf_split loads, split into leaves of at\
    most $mend_leaf_fanout"
foreach line $split_report { puts $handle $line }
close $handle
puts "eco mend: [llength $split_report] test-control leaves split, [llength $new_leaves] new leaves"

# HELD WIRES THAT END AT A NEW CELL'S M2
# On run eco1-3 sign-off found 9 end-of-line keep-out markers on M2 (the router reported
# none), at three places of one kind: a released net, held by both routes, whose M2 wire
# ends in a VIA23 0.027 um short of a new flop (SDFHx1, LVT, flipped), on the track of the
# flop's M2 obstruction that starts 0.016 um inside its edge. The tech LEF gives M2 an
# end-of-line keep-out 0.031 um ahead of a line end and 0.0125 um to its sides
# (LEF58_EOLKEEPOUT), which the router does not judge between a held wire and a cell: held
# nets are special wires in its session. Here each held net whose M2 comes within
# eco_eol_reach along the track, or eco_eol_side across it, of an M2 pin or obstruction of a
# cell placed by the ECO loses its wire and is routed with the changed nets: at a cell that
# this repair changed, any net; at a cell of the patch or of the second repair (not in
# ECO_KEPT_CELLS), a net that neither route routed (not in ECO_ROUTED_NETS), since the
# router judged the others with those cells in place. The reach is the keep-out's 0.031 um
# with 0.014 um to spare, measured from the wire's metal, via enclosures included. Run
# eco1-4 freed 817 nets with the cells' outlines in place of their M2 shapes; the M2 over a
# changed cell is freed by flow/eco/groute.tcl as well.
set micron [$block getDbUnitsPerMicron]
set eco_eol_reach [expr {round(0.045 * $micron)}]
set eco_eol_side [expr {round(0.0125 * $micron)}]
foreach {variable name} {kept_list ECO_KEPT_CELLS routed_list ECO_ROUTED_NETS} {
    set $variable [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    if {[set $variable] eq "" || ![file exists [set $variable]]} { error "eco mend: no list $name" }
}
proc read_names {path} {
    set names {}
    set handle [open $path]
    while {[gets $handle name] >= 0} {
        if {$name eq "" || [string index $name 0] eq "#"} continue
        dict set names $name 1
    }
    close $handle
    if {![dict size $names]} { error "eco mend: $path lists nothing" }
    return $names
}
# A master's M2 boxes (pins and obstructions), relative to its outline's lower left corner.
set master_m2 {}
proc master_m2_boxes {master} {
    global master_m2
    set name [$master getName]
    if {[dict exists $master_m2 $name]} { return [dict get $master_m2 $name] }
    set boxes {}
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    foreach box $shapes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set master_m2 $name $boxes
    return $boxes
}
# A cell's M2 boxes on the die: rows hold R0, MX, MY and R180 only.
proc cell_m2_boxes {inst} {
    set outline [$inst getBBox]
    set x0 [$outline xMin]
    set y0 [$outline yMin]
    set width [$outline getDX]
    set height [$outline getDY]
    set orient [$inst getOrient]
    set boxes {}
    foreach box [master_m2_boxes [$inst getMaster]] {
        lassign $box x1 y1 x2 y2
        switch $orient {
            R0 { }
            MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
            MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
            R180 {
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
            }
            default { error "eco mend: [$inst getName] has orientation $orient" }
        }
        lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
    return $boxes
}
set kept [read_names $kept_list]
set routed_before [read_names $routed_list]
set bin [expr {4 * $micron}]
set bins {}
set changed_cells 0
set patch_cells 0
set m2_shapes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]
            || [lsearch -exact $driver_buffers $inst] >= 0} {
        set kind changed
        incr changed_cells
    } elseif {![dict exists $kept $name]} {
        set kind patch
        incr patch_cells
    } else {
        continue
    }
    foreach box [cell_m2_boxes $inst] {
        incr m2_shapes
        lassign $box x1 y1 x2 y2
        set x1 [expr {$x1 - $eco_eol_reach}]
        set x2 [expr {$x2 + $eco_eol_reach}]
        set y1 [expr {$y1 - $eco_eol_side}]
        set y2 [expr {$y2 + $eco_eol_side}]
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                dict lappend bins $column,$row [list $kind $x1 $y1 $x2 $y2]
            }
        }
    }
}
set eol_freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set held_before [expr {![dict exists $routed_before [$net getName]]}]
    set hit 0
    foreach shape [wire_shapes [$net getWire]] {
        foreach box [metal_boxes $shape] {
            lassign $box layer x1 y1 x2 y2
            if {$layer ne "M2"} continue
            for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin && !$hit} {incr column} {
                for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin && !$hit} {incr row} {
                    if {![dict exists $bins $column,$row]} continue
                    foreach cell [dict get $bins $column,$row] {
                        lassign $cell kind cx1 cy1 cx2 cy2
                        if {$kind eq "patch" && !$held_before} continue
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
    if {$hit} { lappend eol_freed $net }
}
foreach net $eol_freed { odb::dbWire_destroy [$net getWire] }
set handle [open $build_dir/reports/eol_freed_nets.txt w]
puts $handle "# written by flow/eco/mend.tcl: nets whose M2 came within [expr {$eco_eol_reach / double($micron)}] um along the\
    track, or [expr {$eco_eol_side / double($micron)}] um across it, of $m2_shapes M2 pins and obstructions of the cells that this\
    repair changed ($changed_cells), or, held by both routes, of the cells of the patch and the second repair ($patch_cells)"
foreach net $eol_freed { puts $handle [$net getName] }
close $handle
set to_route 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr to_route
    }
}
puts "eco mend: [llength $eol_freed] nets with M2 within the end-of-line reach of an ECO cell's M2 lose their wires;\
    $to_route nets without wires"
write_checkpoint $eco_output

# CELLS THAT STAY
# flow/eco/groute.tcl frees the held nets whose M2 runs over a cell that is not in
# released_cells.txt: here the cells that this repair added, moved or resized, and no other.
set handle [open $build_dir/released_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]
            && [lsearch -exact $driver_buffers $inst] < 0} {
        puts $handle $name
    }
}
close $handle
