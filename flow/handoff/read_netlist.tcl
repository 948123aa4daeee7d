source flow/handoff/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library [concat [cell_libraries TT] $macro_libs] {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
puts "$::env(NETLIST): [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
