source flow/common.tcl
source flow/handoff/settings.tcl

open_design $final_db TT

# LVS
write_verilog -include_pwr_gnd $handoff_dir/$design_top.lvs.v

# SIMULATION AND TIMING
# write_verilog keeps fill, decap and tap cells, which have no Liberty view.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        dict set physical [$master getName] 1
    }
}
puts "[dict size $physical] physical masters left out: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $handoff_dir/$design_top.v
