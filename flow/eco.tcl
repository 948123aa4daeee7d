source flow/common.tcl
source flow/eco_common.tcl

# ECO on the routed database by threshold-voltage swaps alone. The kit's LVT, RVT and SLVT
# cells share their outlines and pin shapes, so a swap changes no placement and no wire,
# and the routed database stays as the router left it.
#
# A repair with buffers and resizing needs a new route of the changed nets. On full-6's
# routed database that repair met setup and hold on estimates (+10.0 ps each, 9 buffers,
# 193 hold buffers, 789 cells moved or new), but the router, started on the repaired
# checkpoint in a session of its own, counted 2,240,589 violations at 50% of its first pass
# at 45.8 GB, with the machine's memory spent, and was stopped (runs/closure_trials.rst).

open_design $build_dir/routed.odb $corners
set block [ord::get_db_block]
set_layer_parasitics
set_dont_use $repair_dont_use
file delete $build_dir/reports/eco.txt

# EXTRACTION
read_extracted eco_routed
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack eco.txt "routed, extracted"
report_electrical eco.txt "routed, extracted"

# OUTLINES BEFORE THE ECO
proc cell_outline {inst} {
    set master [$inst getMaster]
    return [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
}
set outlines {}
set masters {}
foreach inst [$block getInsts] {
    dict set outlines [$inst getName] [cell_outline $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer reports each swap to the global router, which stops the session (a crash in
# addDirtyNet) unless an incremental global route is open. The swaps' nets get estimates from
# placement; the others keep their extracted values. On full-6 the swaps took setup from
# -67.5 to -47.8 ps (451 cells); the hold misses lie on paths from a register straight to
# an SRAM input, with no cell to swap.
est::set_parasitics_src placement
set_routing_rules
global_route -start_incremental

# SETUP
# Every failing endpoint, with a margin for what the swaps do to hold.
set eco_setup_margin_ps 10
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps -repair_tns 100 \
    -max_iterations 2000 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp
report_slack eco.txt "setup swaps"

# HOLD
# repair_timing mends hold with buffers only. Here each cell on a failing hold path that is
# not a register, a clock cell or dont_touch, and that has the setup room, is swapped from
# SLVT or LVT to the RVT cell of the same function; a swap that leaves its pin less than
# eco_setup_room_ps of setup slack is taken back.
set eco_hold_target_ps 2
set eco_setup_room_ps 15
set hold_suffix [dict get $vt_suffix RVT]
set hold_swaps 0
set hold_undone 0

proc slower_master {master} {
    global hold_suffix
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base]} { return "" }
    set db [ord::get_db]
    set slower [$db findMaster ${base}_ASAP7_75t_$hold_suffix]
    if {$slower eq "NULL"} { return "" }
    return $slower
}

proc pin_setup_slack {pin_name} {
    return [get_property [get_pins $pin_name] slack_max]
}

# The output pins on the data part of a hold path: after the launching register, whose
# clock path the path's pins hold too, and not on the register itself.
proc hold_path_outputs {end} {
    global block
    set outputs {}
    set started 0
    foreach pin [lreverse [[$end path] pins]] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set register [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
        if {!$started} {
            set started $register
            continue
        }
        if {$register || [get_property $pin direction] ne "output"} continue
        lappend outputs [$inst getName] [get_full_name $pin]
    }
    return $outputs
}

for {set round 1} {$round <= 6} {incr round} {
    # Path ends lapse once timing updates, so the candidates are collected first.
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $eco_hold_target_ps]
    set endpoint_count [llength $ends]
    if {!$endpoint_count} break
    set candidates {}
    foreach end $ends {
        foreach {inst_name pin_name} [hold_path_outputs $end] {
            dict set candidates $inst_name $pin_name
        }
    }
    unset ends
    set swapped_this_round 0
    dict for {inst_name pin_name} $candidates {
        set inst [$block findInst $inst_name]
        if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
        set slower [slower_master [$inst getMaster]]
        if {$slower eq ""} continue
        if {[pin_setup_slack $pin_name] < $eco_setup_room_ps + 20} continue
        set old [[$inst getMaster] getName]
        replace_cell $inst_name [$slower getName]
        if {[pin_setup_slack $pin_name] < $eco_setup_room_ps} {
            replace_cell $inst_name $old
            incr hold_undone
        } else {
            incr hold_swaps
            incr swapped_this_round
        }
    }
    puts "eco hold round $round: $endpoint_count endpoints under $eco_hold_target_ps ps,\
        [dict size $candidates] candidate cells, $swapped_this_round swaps"
    if {!$swapped_this_round} break
}
puts "eco: $hold_swaps hold swaps to RVT, $hold_undone taken back"
report_slack eco.txt "hold swaps"
report_electrical eco.txt "after the swaps"

# SWAP LIST
# The resizer's session removes the wires of the nets on each cell that it swaps (1,402 nets
# on full-6, with or without an incremental global route), so this session only writes the
# swaps, and flow/eco_apply.tcl makes them on the routed database in a session of its own.
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $outlines $name] ne [cell_outline $inst]} { error "eco: $name changed its outline or place" }
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] ne $master} { lappend swaps "$name $master" }
}
if {[dict size $outlines] != [llength [$block getInsts]]} { error "eco: cells were added or removed" }
set out [open $build_dir/eco_swaps.txt w]
puts $out [join $swaps \n]
close $out
puts "eco: [llength $swaps] cells to swap, no cell added, removed, moved or resized"
