source flow/common.tcl

# ECO ON THE ROUTED DATABASE, SECOND SESSION: GUIDES
# A global route of the whole repaired design, in a session of its own and without timing,
# with the global-route stage's layers and adjustments. Only the guides of the nets without
# wires are used: flow/eco_route.tcl clears the others. The incremental route of the
# repair's session missed pins on 311 of 1,808 such nets on full-6's routed database.
read_db $build_dir/eco_repaired.odb
set block [ord::get_db_block]
set_routing_rules
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/congestion_eco.rpt
write_checkpoint eco_grouted
