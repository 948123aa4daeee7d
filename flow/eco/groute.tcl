source flow/common.tcl

# FUNCTIONAL ECO, THIRD SESSION: GUIDES FOR THE CHANGED NETS
# A global route of the repaired database without timing, with the global-route stage's
# layers and adjustments. On a routed database the global router routes only the nets
# without wires, around the wires of the others. Its extra passes against overflow are
# capped at ECO_CONGESTION_ITERATIONS: on the patch's 22,000 nets each pass took about a
# minute and left overflow after twenty, where the guides still serve the router, which
# settles local overflow itself; the congestion report records what is left.
read_db $build_dir/eco_repaired.odb
set block [ord::get_db_block]
set_routing_rules
global_route -allow_congestion -verbose -congestion_iterations [setting_from_env ECO_CONGESTION_ITERATIONS 10] \
    -congestion_report_file $build_dir/reports/congestion_eco.rpt
write_checkpoint eco_grouted
