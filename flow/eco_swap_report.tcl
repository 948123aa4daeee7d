source flow/common.tcl
source flow/eco_common.tcl
source flow/pipeline_stages.tcl

# SECOND ECO ROUND, THIRD SESSION: REPORT
# Timing, limits, flavours and stages of the swapped database, on parasitics extracted again.
open_design $build_dir/eco_swapped.odb $corners
set_layer_parasitics
read_extracted eco_swapped
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack eco_swap.txt "swapped, extracted again"
report_electrical eco_swap.txt "swapped, extracted again"
report_flavours eco_swap_flavours.txt
file delete $build_dir/reports/eco_swap_stages.txt
report_stages eco_swap_stages.txt "swapped, extracted again" [stage_delays $pipeline_stages [stage_registers $pipeline_stages]]
