source flow/common.tcl

open_design $build_dir/cts.odb $corners
set_layer_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
file delete $build_dir/reports/route.txt

# GLOBAL ROUTE
set_routing_rules
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack route.txt "global route"

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Routed wires are longer than the placement estimate. full-3 met every slew limit at the tree
# and had 1,677 pins over 0.32 ns at SS after routing, with setup at -126 ps against -31 ps, so
# slew, setup and hold are repaired again here, with a margin on slew and capacitance.
set route_slew_margin 15
set route_cap_margin 15
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $repair_tns_percent -max_iterations $repair_iterations
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $repair_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
global_connect
check_placement
estimate_parasitics -global_routing
report_slack route.txt "repair after global route"
write_checkpoint grouted
