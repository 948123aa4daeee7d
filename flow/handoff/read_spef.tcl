source flow/handoff/settings.tcl

foreach library [concat [cell_libraries TT] $macro_libs] {
    read_liberty $library
}
read_verilog $handoff_dir/$design_top.v
link_design $design_top
read_spef $handoff_dir/$design_top.spef
report_parasitic_annotation
