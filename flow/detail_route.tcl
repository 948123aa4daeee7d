source flow/common.tcl

# The router runs in a session of its own on the global route's checkpoint, with no timing
# libraries loaded, since it needs only the layout and the guides.
read_db $build_dir/grouted.odb
set_routing_rules
file delete $build_dir/reports/route_drc.rpt

# ANTENNAS
# ASAP7 has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $build_dir/reports/antenna.txt

# DETAILED ROUTE
# Passes run until no violation is left or the make variable ROUTER_ITERATIONS ends them.
set router_iterations [setting_from_env ROUTER_ITERATIONS $router_iterations]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $router_iterations -verbose 1
global_connect

write_checkpoint routed
