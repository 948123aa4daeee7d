source flow/common.tcl
source flow/eco_common.tcl
source flow/pipeline_stages.tcl

# ECO ON THE ROUTED DATABASE, THIRD SESSION: REPORT
# Timing and limits of the ECO's routed database, on parasitics extracted from its wires.
open_design $build_dir/eco.odb $corners
set_layer_parasitics
read_extracted eco
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack eco.txt "ECO routed, extracted"
report_electrical eco.txt "ECO routed, extracted"
report_flavours eco_flavours.txt
report_stages eco_stages.txt "ECO routed, extracted" [stage_delays $pipeline_stages [stage_registers $pipeline_stages]]
