# Runs flow/synth.tcl as it stands, with two read-only additions that record each flop's
# register name, which the netlist does not keep (opt -purge drops the names of internal
# wires before the flops are mapped):
#   - before opt -purge, the flops with the wires that their outputs drive, while those
#     wires still carry the RTL's names (BUILD_DIR/names/flops.il);
#   - at write_verilog, the names that it gives to internal cells (BUILD_DIR/names/write.log).
# Cells keep their names from the first point to the second. scripts/eco/flop_names.py joins
# the two. Each anchor line must occur once in flow/synth.tcl, or the run stops.
set script [read [open flow/synth.tcl]]
set build [expr {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne "" ? $::env(BUILD_DIR) : "build/gossamer_lbt"}]
file mkdir $build/names
set edits [list \
    "chformal -remove\nopt -purge\n" \
    "chformal -remove\ntee -q -o \$build_dir/names/flops.il dump {t:\$_*DFF*}\nopt -purge\n" \
    "write_verilog -noattr -noexpr -nohex -nodec \$netlist" \
    "tee -q -o \$build_dir/names/write.log write_verilog -v -noattr -noexpr -nohex -nodec \$netlist"]
foreach {anchor replacement} $edits {
    set count [regexp -all -- [string map {\\ \\\\ . \\. \$ \\\$ * \\* \[ \\\[ \] \\\] ( \\( ) \\) + \\+ ? \\? \{ \\\{ \} \\\} ^ \\^ | \\|} $anchor] $script]
    if {$count != 1} { error "synth_names: the line '[string trim $anchor]' occurs $count times in flow/synth.tcl, not once" }
    set script [string map [list $anchor $replacement] $script]
}
uplevel #0 $script
