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

# Each SRAM clock pin joins the leaf net of the nearest flop that hangs on the same
# clock net, through tree buffers only, so no SRAM moves behind a clock gate.
proc tree_root {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    dict lappend leaves [tree_root [$clock getNet]] [list [$inst getLocation] [$clock getNet]]
}
foreach entry $sram_clocks {
    lassign $entry term root
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $root
    set best_distance 1e12
    if {[dict exists $leaves $root]} {
        foreach leaf [dict get $leaves $root] {
            lassign $leaf location net
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    $term connect $best
    puts "cts: [[$term getInst] getName]/[[$term getMTerm] getName] on [$best getName]"
}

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
