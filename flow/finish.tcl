source flow/common.tcl

open_design $build_dir/eco_swapped.odb $corners
set block [ord::get_db_block]

# FILL
set fillers {}
foreach vt $vt_flavours {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_[dict get $vt_suffix $vt]
    }
}
filler_placement $fillers
global_connect
check_placement

# STATIC DROP
# An estimate with the default activity, fed over the whole M9 strap set. signoff's ir check,
# with the real bump sources, is the judge.
set_layer_parasitics
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner TT -source_type STRAPS \
        -voltage_file $build_dir/reports/ir_$net.csv -error_file $build_dir/reports/ir_$net.rpt
}

write_checkpoint final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# GDS
set gds_files {}
foreach vt $vt_flavours {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}
exec $::env(PYTHON_EXE) flow/gds.py $design_top $build_dir/final.def $build_dir/final.gds \
    $platform_dir/KLayout/asap7.lyt [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] [join $gds_files ,] >@ stdout 2>@ stderr
