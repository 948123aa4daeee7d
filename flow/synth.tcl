yosys -import
source flow/settings.tcl

set netlist $build_dir/synth.v
set report_dir $build_dir/reports
file mkdir $report_dir

# LIBRARIES
set libraries [concat [cell_libraries SS] $macro_libs]
foreach library $libraries {
    read_liberty -lib -overwrite -setattr liberty_cell $library
}
set liberty_args [concat {*}[lmap library $libraries { list -liberty $library }]]
set dont_use_args [concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]

# ELABORATION
read_slang --top $design_top {*}$::env(DESIGN_FILES)
hierarchy -check -top $design_top

# KEPT REPLICAS
# Yosys puts (* keep *) on the wire only, and opt_merge would fold replicated registers
# back into one, so the flops driving such wires are marked too.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

# COARSE AND FINE
# The carry map gives Kogge-Stone adders, and no full-adder cells are extracted
# because the kit's FAx1 and HAxp5 are slow at this clock.
synth -top $design_top -flatten -noabc -extra-map $carry_map
chformal -remove
opt -purge

# FLOPS
# Flops are named after their outputs before mapping, so equivalence matches them by name.
yosys rename -wire t:*DFF*
set flop_library [lsearch -inline [cell_libraries SS] *SEQ_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell [primary_cell $abc_driver]"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -hicell [primary_cell TIEHIx1] H -locell [primary_cell TIELOx1] L
insbuf -buf [primary_cell BUFx2] A Y
opt_clean -purge
check -assert -mapped

# COUNTS
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
set total [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
set counts {}
foreach vt $vt_flavours {
    set cells [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_[dict get $vt_suffix $vt]]]
    dict set counts $vt [expr {$cells eq "" ? 0 : [llength [split $cells "\n"]]}]
}
set macros [llength [split [string trim [tee -q -s result.string select -list t:fake*]] "\n"]]
set summary [open $report_dir/synth_cells.txt w]
puts $summary [format "%-8s %8s %7s" flavour cells share]
dict for {vt count} $counts {
    puts $summary [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "%-8s %8d" total $total]
puts $summary [format "%-8s %8d" macros $macros]
close $summary
puts [exec cat $report_dir/synth_cells.txt]
if {[dict get $counts SLVT] > $slvt_cell_share * $total} {
    error "SLVT cells are over [expr {100 * $slvt_cell_share}]% of the netlist"
}

write_verilog -noattr -noexpr -nohex -nodec $netlist
