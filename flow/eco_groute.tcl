source flow/common.tcl

# ECO ON THE ROUTED DATABASE, SECOND SESSION: GUIDES
# A global route of the repaired design in a session of its own, without timing, with the
# global-route stage's layers and adjustments. On a routed database the global router
# routes only the nets without wires, so the others keep the guides of the global-route
# stage: on full-6's, after a repair, it took 11 s for 1,808 nets, with no overflow. The
# incremental route of the repair's session had rerouted 1,133 of them and left the others
# their guides from before the repair.
read_db $build_dir/eco_repaired.odb
set block [ord::get_db_block]
set_routing_rules
global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/congestion_eco.rpt
write_checkpoint eco_grouted
