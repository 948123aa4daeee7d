source flow/common.tcl

open_design $build_dir/cloned.odb $corners
set_layer_parasitics
read_flow_constraints
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set_routing_rules
set_wire_rc -clock -layer $clock_wire_layer
file delete $build_dir/reports/cts.txt

# TEST CONTROL TREES
# Built here, once the cloning stage has stitched the chains again and the scan flops stand
# where the clock tree will find them.
source flow/test_control_tree.tcl

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the flops. Their clock pins come off the net now and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clocks [list $term [$term getNet]]
            $term disconnect
        }
    }
}

# CLOCK TREE
set buffers [lmap buffer $clock_buffers { primary_cell $buffer }]
# In full-4 the clock pins over the slew limit after routing hung on two leaf nets, one of
# them spread over 28 x 37 um along the RE banks, so the leaf clusters are held smaller.
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Each SRAM clock pin gets a clock buffer of its own beside the pin, fed from the net one
# level above the leaf net of the nearest flop that hangs on the same clock net (through
# tree buffers only, so no SRAM moves behind a clock gate). The macro is then clocked
# through one buffer stage, as that leaf's flops are. In full-6 the clock pins joined the
# leaf nets themselves: a macro's clock pin (25 fF, up to 56 um of wire away from the leaf
# buffer) slowed the leaf, and all 92 clock pins over the 60 ps slew limit at TT hung on
# the four leaf nets that carried SRAM clocks (worst 109.1 ps, the RE bank macros' pins at
# 188.7 ps). The late, slow macro clock also set the hold misses at u_llr_ram0's wd_in.
proc tree_root {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    dict lappend leaves [tree_root [$clock getNet]] [list [$inst getLocation] [$clock getNet]]
}
set sram_clock_buffer [[ord::get_db] findMaster [primary_cell BUFx8]]
if {$sram_clock_buffer eq "NULL"} { error "cts: no master [primary_cell BUFx8]" }
set sram_buffer_count 0
foreach entry $sram_clocks {
    lassign $entry term root
    set inst [$term getInst]
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set leaf $root
    set best_distance 1e12
    if {[dict exists $leaves $root]} {
        foreach entry [dict get $leaves $root] {
            lassign $entry location net
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set leaf $net
            }
        }
    }
    # The feed: the leaf buffer's input net, or the leaf net itself where no buffer drives it.
    set feed $leaf
    set leaf_driver [net_driver $leaf]
    if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set feed [[$leaf_driver findITerm A] getNet]
    }
    set name [string map {. _ / _} "[$inst getName]_[[$term getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $sram_clock_buffer clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $term connect $net
    # Beside the pin, just outside the macro's halo on the pin's edge; legalised below.
    set macro [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
    set bx $x
    set by $y
    if {abs($x - [$macro xMin]) < abs($x - [$macro xMax])} {
        set bx [expr {[$macro xMin] - $gap - [$sram_clock_buffer getWidth]}]
    } else {
        set bx [expr {[$macro xMax] + $gap}]
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    incr sram_buffer_count
    puts "cts: [$inst getName]/[[$term getMTerm] getName] on [$net getName], buffer fed from [$feed getName] (leaf [$leaf getName])"
}
puts "cts: $sram_buffer_count SRAM clock buffers"
if {$sram_buffer_count != [llength $sram_clocks]} { error "cts: not every SRAM clock pin got its buffer" }
# The buffers sit on macro edges only roughly: legalise them before the timing below.
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack cts.txt "clock tree"

# TIMING REPAIR
if {[setting_from_env REPAIR_SETUP 1] != 0} {
    repair_timing -setup -max_passes $place_repair_passes -repair_tns $repair_tns_percent -max_iterations $repair_iterations
}
# The SRAM inputs want about 50 ps of hold at every corner. The kit's HB delay cells
# fall under the *xp* bar, so they are freed for this step alone.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $repair_dont_use
recover_slvt $slvt_recovery_margin_ps
detailed_placement
global_connect
check_placement
estimate_parasitics -placement
report_slack cts.txt "setup and hold repair"

report_clock_skew > $build_dir/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/cts_hold.txt
report_flavours cts_flavours.txt
write_checkpoint cts
