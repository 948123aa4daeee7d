source flow/common.tcl
source flow/handoff/settings.tcl

set corner $::env(CORNER)
open_design $final_db $corner
read_spef $handoff_dir/$design_top.spef

# MODEL CONSTRAINTS
# The functional SDC without set_driving_cell. write_timing_model would count the driver on
# core_clk and fab_clk into every arc of the model, and the chip has its own drivers.
set source [open $func_sdc]
set text [read $source]
close $source
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {!$dropped} { error "$func_sdc has no set_driving_cell line to drop" }
set model_sdc $build_dir/model_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept \n]
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# One corner a session, because with several corners loaded the fast model gets the slow
# clock-to-output and loses its hold constraints.
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $handoff_dir/${design_top}_$corner.lib
