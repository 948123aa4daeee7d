source flow/common.tcl
source flow/handoff/settings.tcl

open_design $final_db TT

# The kit has one rule set, so this one extraction serves SS, TT and FF. The rules give M8 and
# M9 their resistance, which set_layer_parasitics adds only for estimates; no signal net uses them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/$design_top.spef
