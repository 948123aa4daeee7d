# FUNCTIONAL ECO, SECOND SESSION: REPAIR OF THE PATCHED DATABASE
# Timing of the patched database on the released wires' extracted parasitics, with
# placement estimates for the nets that the patch left without wires. Repair may buffer any
# net and size the new cells; released cells are dont_touch, so that none of them is resized
# or moved. New and changed cells are legalised with every other cell locked, and every net
# whose pins changed or moved loses its wire for the ECO's route.
source flow/common.tcl
source flow/eco_common.tcl

set eco_input [setting_from_env ECO_REPAIR_INPUT $build_dir/patched.odb]
set eco_output [setting_from_env ECO_REPAIR_OUTPUT repaired]
open_design $eco_input $corners
set block [ord::get_db_block]
set_layer_parasitics
set_dont_use $repair_dont_use
set report_file patch_timing.txt
file delete $build_dir/reports/$report_file

# PARASITICS
# Placement estimates for every net, the released ones too: the extraction of the wired nets
# and the estimates of the patch's nets do not go into one session here (read_spef drops the
# estimates, which left the patch's 18,470 nets without parasitics). The setup margin below
# covers the difference, and the ECO's route is reported on extracted parasitics
# (flow/eco_report.tcl).
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack $report_file "patched, estimated"
report_electrical $report_file "patched, estimated"
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/reports/patch_paths_before.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $build_dir/reports/patch_worst_before.txt

# RELEASED CELLS STAY
# The released cells that the patch left, as the apply stage lists them.
set released {}
set released_list [setting_from_env ECO_RELEASED $build_dir/released_cells.txt]
if {![file exists $released_list]} { error "eco repair: no $released_list" }
set handle [open $released_list]
while {[gets $handle name] >= 0} { dict set released $name 1 }
close $handle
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
set masters_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# REPAIR
set_routing_rules
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement
set eco_slew_margin [setting_from_env ECO_SLEW_MARGIN 20]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# RELEASED CELLS IN PLACE
# A released cell that repair sized to another width would have to move, so it takes its
# released master back; one sized within its width (a threshold swap) keeps the new master.
# Released cells cannot be dont_touch for the repair instead: the resizer then stops on the
# first net that it would buffer in front of one (RSZ-3006, RSZ-3009 on trial a4).
set db [ord::get_db]
proc revert_released {stage} {
    global released block masters_before db report_file
    set reverted 0
    set swapped 0
    foreach name [dict keys $released] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco repair: released cell $name is gone" }
        set master [$inst getMaster]
        set before [dict get $masters_before $name]
        if {[$master getName] eq $before} continue
        set old [$db findMaster $before]
        if {[$old getWidth] == [$master getWidth]} {
            incr swapped
            continue
        }
        $inst swapMaster $old
        incr reverted
    }
    puts "eco repair: after $stage, $swapped released cells swapped within their width, $reverted sized back to their released master"
    report_slack $report_file "$stage, released cells in place, estimated"
}
revert_released "design repair"

# SETUP
# A first pass with every move, whose sizing of released cells is taken back, and a second
# without sizing up, which buffers, clones, swaps pins and thresholds where the first sized.
set eco_setup_margin_ps [setting_from_env ECO_SETUP_MARGIN 25]
set_dont_use [concat $repair_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}]
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_iterations 6000 -skip_buffer_removal
revert_released "setup repair"
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_iterations 6000 -skip_buffer_removal \
    -sequence "buffer,swap,clone,split,vt_swap"
revert_released "setup repair without sizing"
set_dont_use $repair_dont_use

# HOLD
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -skip_buffer_removal
set_dont_use $repair_dont_use
revert_released "hold repair"

# SETUP AGAIN
# The hold buffers and downsizing cost setup (trial a4: -34.8 ps and -0.06 ns before hold
# repair, -66.3 ps and -13.9 ns after), so a last setup pass without sizing follows.
set_dont_use [concat $repair_dont_use {*_ASAP7_75t_R *_ASAP7_75t_L}]
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_iterations 6000 -skip_buffer_removal \
    -sequence "buffer,swap,clone,split,vt_swap"
set_dont_use $repair_dont_use
revert_released "setup repair after hold"
report_slack $report_file "repaired, new nets estimated"
report_electrical $report_file "repaired, new nets estimated"
report_flavours patch_flavours.txt

# LEGALISATION
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && ([dict exists $released $name] || [dict get $cells_before $name] eq [cell_state $inst])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# NETS TO REROUTE
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        if {[dict exists $released $name] && [lrange [dict get $cells_before $name] 1 end] ne [lrange [cell_state $inst] 1 end]} {
            error "eco repair: released cell $name moved"
        }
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
puts "eco repair: [dict size $moved] cells new, resized or moved, $changed_nets nets changed,\
    $removed_wires wires removed here, $unrouted nets without wires"
global_route -end_incremental -allow_congestion
write_checkpoint $eco_output
