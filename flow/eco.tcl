source flow/common.tcl
source flow/eco_common.tcl
source flow/pipeline_stages.tcl

# ECO ON THE ROUTED DATABASE, FIRST SESSION: REPAIR
# Repairs slew, capacitance, setup and hold on parasitics extracted from the routing, with
# buffers and sizing, shortens the longest stages of the outcome path, legalises the new and changed cells with every
# other cell locked, and removes the wires of every net whose pins changed or moved.
# flow/eco_groute.tcl gives those nets guides, flow/eco_route.tcl routes them in detail
# around the wires that stay, and flow/eco_report.tcl reports the result on parasitics
# extracted again.

open_design $build_dir/routed.odb $corners
set block [ord::get_db_block]
set_layer_parasitics
set_dont_use $repair_dont_use
file delete $build_dir/reports/eco.txt $build_dir/reports/eco_stages.txt

# EXTRACTION
read_extracted eco_routed
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack eco.txt "routed, extracted"
report_electrical eco.txt "routed, extracted"

# CELLS AND NETS BEFORE REPAIR
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# REPAIR
# Nets that repair changes get placement estimates, the others keep their extracted values.
# Estimates from the changed nets' incremental global routes stop the resizer on a routed
# database (RSZ-0074 in repair_design and in rebuffering, on nets that the global router
# has no route for, since it leaves nets with wires alone), so the margins below stand for
# the difference between estimate and wire.
# The global-route stage's layer adjustments and padding apply, so that new and resized
# cells are legalised with the same room for pin access. The resizer reports each change to
# the global router, which stops the session (a crash in addDirtyNet) unless an incremental
# global route is open.
set_routing_rules
global_route -start_incremental
est::set_parasitics_src placement
# The make variable ECO_SLEW_MARGIN sets both margins, in percent.
set eco_slew_margin [setting_from_env ECO_SLEW_MARGIN 20]
set eco_cap_margin $eco_slew_margin
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# STAGE BALANCE
# The stages of the outcome path are measured as the stage-balance check measures them
# (flow/pipeline_stages.tcl). Each stage longer than the shortest plus a fifth of the period
# gets a maximum delay without clock latency for this session alone, so that the setup
# repair shortens it; the repair's setup margin below is the guard for the new route. The
# sign-off constraints hold no such exception. On full-7's final database the spread was
# 223.8 ps against 180.8 ps: despread (716.5 ps) and scaling (674.7 ps) the longest,
# compare (492.7 ps) the shortest.
set stage_members [stage_registers $pipeline_stages]
set stage_rows [stage_delays $pipeline_stages $stage_members]
report_stages eco_stages.txt "routed, extracted" $stage_rows
set shortest [tcl::mathfunc::min {*}[lmap row $stage_rows { lindex $row 2 }]]
set stage_target [expr {$shortest + 0.2 * $clock_period_ps}]
set trimmed {}
set previous [lindex $pipeline_stages 0]
foreach row $stage_rows {
    lassign $row stage count delay pin setup
    if {$delay > $stage_target} {
        set from [lmap name [dict get $stage_members $previous] { sta::find_instance $name }]
        set to [lmap name [dict get $stage_members $stage] { sta::find_instance $name }]
        # The exception's required time counts the capturing register's setup time, which
        # the stage's delay leaves out.
        set_max_delay -ignore_clock_latency [expr {$stage_target + $setup}] -from $from -to $to
        lappend trimmed [list $from $to]
        puts [format "eco: stage %s %.1f ps, shortened to %.1f ps" $stage $delay $stage_target]
    }
    set previous $stage
}

# SETUP
# The routed database fails on a few hundred endpoints, so the ECO works on all of them
# (the earlier stages work on the worst alone, see settings.tcl), with a margin for the
# difference between the changed nets' estimates and their wires after the reroute (10 ps
# on full-7, whose worst path came out 121 ps under its estimate).
# Cells that repair adds or resizes come from the SLVT library alone: on full-7, with every
# flavour open, it sized SLVT cells up into RVT and LVT ones (INVx1 to INVx2, NAND2x1 to
# NAND2x2, BUFx2 to BUFx3), each of which came out slower once routed, by up to 100 ps on
# one path. The SLVT share is reported below and checked by make check-slvt.
# The make variable ECO_SETUP_MARGIN sets it, in ps.
set eco_setup_margin_ps [setting_from_env ECO_SETUP_MARGIN 25]
set eco_repair_tns_percent 100
set eco_repair_iterations 6000
set_dont_use [concat $repair_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}]
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns $eco_repair_tns_percent \
    -max_iterations $eco_repair_iterations
set_dont_use $repair_dont_use
foreach pair $trimmed {
    lassign $pair from to
    puts [format "eco: stage exception slack after repair %.1f ps" \
        [sta::time_sta_ui [[lindex [find_timing_paths -from $from -to $to -path_delay max] 0] slack]]]
    unset_path_exceptions -setup -from $from -to $to
}
report_stages eco_stages.txt "repair, changed nets estimated" [stage_delays $pipeline_stages $stage_members]

# HOLD
# The SRAM inputs want about 50 ps of hold at every corner; the kit's HB delay cells fall
# under the *xp* bar, so they are freed for this step alone.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $repair_dont_use
report_slack eco.txt "repair, changed nets estimated"
report_electrical eco.txt "repair, changed nets estimated"
# The SLVT share is checked here too, so that a repair over the share stops before the route.
report_flavours eco_flavours.txt

# LEGALISATION
# Only new and resized cells may move, so every cell that repair left alone is locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# NETS TO REROUTE
# Every net with a new, resized or moved cell on it, or whose pins changed, loses its wire.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set moved $name 1
    }
}
set changed_nets 0
set removed_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {$changed} break
        set changed [dict exists $moved [string range $pin 0 [string last / $pin]-1]]
    }
    if {!$changed} continue
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed_wires
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: [dict size $moved] cells new, resized or moved, $changed_nets nets changed,\
    $removed_wires wires removed here, $unrouted nets without wires"

# The incremental global route closes here, so that the resizer's session ends cleanly. Its
# guides are not used: on full-6's routed database it rerouted 1,133 of the 1,808 nets left
# without wires, and the others kept their guides from before the repair.
# flow/eco_groute.tcl routes the whole design globally again in a session of its own.
global_route -end_incremental -allow_congestion
write_checkpoint eco_repaired
