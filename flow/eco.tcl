source flow/common.tcl

open_design $build_dir/routed.odb $corners
set block [ord::get_db_block]
set_layer_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $build_dir/reports/eco.txt
source flow/eco_common.tcl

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
est::set_parasitics_src placement
# The global-route stage's layer adjustments and padding, so that new and resized cells are
# legalised with the same room for pin access and the changed nets see the same capacity.
set_routing_rules
global_route -start_incremental
set eco_slew_margin 15
set eco_cap_margin 15
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# The routed database fails on a few hundred endpoints, so the ECO works on all of them
# (the earlier stages work on the worst alone, see settings.tcl), with a margin for the
# difference between the changed nets' estimates and their wires after the reroute. On
# full-6's routed database the worst-endpoint repair left -9.0 ps on 7 endpoints.
set eco_setup_margin_ps 10
set eco_repair_tns_percent 100
set eco_repair_iterations 2000
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns $eco_repair_tns_percent \
    -max_iterations $eco_repair_iterations
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $repair_dont_use
report_slack eco.txt "repair, changed nets estimated"
report_electrical eco.txt "repair, changed nets estimated"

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
# On full-6's routed database, after repair with a 10 ps setup margin (193 hold buffers),
# the incremental route stopped at GRT-0116 (congestion) without a report. The detailed
# router is given the guides with their overflow, which the log's usage table shows, and
# clears what is left; its violations are the judge.
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion_eco.rpt

# NETS TO REROUTE
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set moved $name 1
    }
}
# Most changed nets have lost their wires by now (all 1,567 in full-4's test), the rest go here.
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
puts "eco: [dict size $moved] cells new, resized or moved, $changed_nets nets changed, $removed_wires wires removed"
write_checkpoint eco_grouted
