source flow/common.tcl

open_design $build_dir/floorplan.odb SS
set_layer_parasitics
read_flow_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $repair_dont_use
set_routing_rules
set quick [expr {[setting_from_env PLACE_QUICK 0] != 0}]
set repair_setup [expr {[setting_from_env REPAIR_SETUP 1] != 0}]
file delete $build_dir/reports/place.txt

# GLOBAL PLACEMENT
set placement_options [list -density $place_density -skip_io -pad_left $cell_padding_sites -pad_right $cell_padding_sites]
if {$timing_driven_placement} { lappend placement_options -timing_driven }
if {$routability_driven_placement} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

# SCAN CHAINS
source flow/scan_stitch.tcl
estimate_parasitics -placement
report_slack place.txt "global placement and scan chains"

# PORT BUFFERS AND ELECTRICAL REPAIR
# A quick run for CI stops at a legal placement without repair.
buffer_ports -inputs -outputs -buffer_cell [primary_cell BUFx2]
if {!$quick} {
    # scan_en is timed in one cycle, so without its tree every SE pin misses by about 2 ns
    # behind the chain that repair_design strings, and setup repair spends itself there.
    # The tree is built again at the start of the clock tree stage, with the copies.
    source flow/test_control_tree.tcl
    repair_design
}
detailed_placement
estimate_parasitics -placement
report_slack place.txt "port buffers, repair_design and legalisation"

# TIMING REPAIR
if {!$quick && $repair_setup} {
    repair_timing -setup -setup_margin $setup_margin_ps -max_passes $place_repair_passes \
        -repair_tns $repair_tns_percent -max_iterations $repair_iterations
    recover_slvt $slvt_recovery_margin_ps
    detailed_placement
    optimize_mirroring
    estimate_parasitics -placement
    report_slack place.txt "repair_timing and detailed placement"
}

# REPORTS
global_connect
check_placement -verbose
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $build_dir/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/place_hold.txt
tee -file $build_dir/reports/place_design.txt -quiet { report_design_area }
report_flavours place_flavours.txt
lassign [clock_slack core_clk max] core_wns core_tns
set out [open $build_dir/reports/place.txt a]
puts $out [format "core_clk wns %.1f ps against a target of %.1f ps: %s" $core_wns $wns_target_ps \
    [expr {$core_wns >= $wns_target_ps ? "met" : "missed"}]]
close $out

# CONSTRAINT HEALTH
tee -variable unconstrained -quiet { check_setup -unconstrained_endpoints -verbose }
set unconstrained_count [regexp -all -line {^\s+\S} $unconstrained]
if {$unconstrained_count} {
    puts $unconstrained
    error "$unconstrained_count endpoints are unconstrained"
}

write_checkpoint placed
write_def $build_dir/placed.def
