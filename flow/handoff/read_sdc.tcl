source flow/handoff/settings.tcl

foreach library [concat [cell_libraries TT] $macro_libs] {
    read_liberty $library
}
read_verilog $handoff_dir/$design_top.v
link_design $design_top

set ::clock_tree_built 1
read_sdc $handoff_dir/$::env(MODE).sdc
puts "$::env(MODE).sdc: clocks [lmap clock [all_clocks] { get_name $clock }]"
