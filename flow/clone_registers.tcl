source flow/common.tcl

open_design $build_dir/placed.odb SS
set_layer_parasitics
read_flow_constraints
set block [ord::get_db_block]
set_dont_use $repair_dont_use
set_routing_rules
file delete $build_dir/reports/clone.txt

# A register's sinks are counted through buffers, so the repair's buffer trees do not
# hide them. Port buffers stay, because every port keeps its own buffer.
proc is_tree_buffer {inst} {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { return 0 }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && ([$term getNet] eq "NULL" || [llength [[$term getNet] getBTerms]])} { return 0 }
    }
    return 1
}

# Sinks below a net as {kind object x y}, and the buffers passed on the way.
proc tree_sinks {net} {
    set sinks {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend sinks [list port $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend buffers $inst
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} { lappend pending [$term getNet] }
                }
                continue
            }
            set box [$inst getBBox]
            lappend sinks [list pin $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return [list $sinks $buffers]
}

proc is_chain_sink {sink} {
    lassign $sink kind object
    if {$kind eq "port"} { return [string match scan_out* [$object getName]] }
    if {[[$object getMTerm] getName] eq "SI"} { return 1 }
    foreach term [[$object getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            foreach port [[$term getNet] getBTerms] {
                if {[string match scan_out* [$port getName]]} { return 1 }
            }
        }
    }
    return 0
}

proc register_output {inst} {
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }]
    return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# Splits sinks into the given number of groups by halving along the longer side.
proc split_sinks {sinks count} {
    if {$count == 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 2 }]
    set ys [lmap sink $sinks { lindex $sink 3 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
    set sorted [lsort -integer -index $index $sinks]
    set first [expr {$count / 2}]
    set cut [expr {[llength $sinks] * $first / $count}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 2]}]
        set y [expr {$y + [lindex $sink 3]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# TEST CONTROL TREES
# Copies join the leaf nets of the scan_en tree, which placement built and marked dont_touch,
# so the mark comes off for the cloning and goes back on before the repair.
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $held_nets { $net setDoNotTouch 0 }

# CLONING
# Only scan flops are cloned, because the flow leaves plain flops in synchronisers
# alone, and a scan flop fed straight from a plain flop is a synchroniser's last stage.
# Each copy keeps one load for the chain, and its SI stays open until every chain is
# stitched again below. Copies add loads to the nets that feed them, so the search is
# repeated until nothing is over the limit.
set fanout_limit 24

# A copy stands halfway between the original and its sinks' centre. At the centre, the nets
# that feed the copies' D pins left full-3's placed database at -162 ps; halfway, it was -145 ps
# before repair and -39 ps after it, against -37.6 ps before cloning.
set clone_pull 0.5
estimate_parasitics -placement
report_slack clone.txt "placed database"
set list_file [open $build_dir/clone_list.txt w]
puts $list_file "# written by flow/clone_registers.tcl: each register, its copies, and the sinks each drives"
set register_count 0
set clone_count 0
set removed_buffers 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set output [register_output $inst]
        if {$output eq "NULL"} continue
        set data_net [[$inst findITerm D] getNet]
        set data_driver [expr {$data_net eq "NULL" ? "NULL" : [$data_net getFirstOutput]}]
        if {$data_driver ne "NULL" && [string match DFF* [[[$data_driver getInst] getMaster] getName]]} continue
        lassign [tree_sinks [$output getNet]] sinks buffers
        if {[llength $sinks] > $fanout_limit} {
            lappend registers [list $inst $sinks $buffers]
        }
    }
    if {![llength $registers]} break
    if {$pass == 4} { error "[llength $registers] registers are still over $fanout_limit sinks after three passes" }

    foreach entry $registers {
        incr register_count
        lassign $entry original sinks buffers
        set name [$original getName]
        set output [register_output $original]
        set net [$output getNet]
        set scan_input [$original findITerm SI]
        set scanned [expr {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"}]

        # The chain load is the next flop's SI, or the scan_out port or its port buffer.
        set chain_sink {}
        set functional {}
        foreach sink $sinks {
            if {$scanned && [is_chain_sink $sink]} {
                if {[llength $chain_sink]} { error "$name feeds two scan loads" }
                set chain_sink $sink
            } else {
                lappend functional $sink
            }
        }
        set capacity [expr {$scanned ? $fanout_limit - 1 : $fanout_limit}]
        set ports [lmap sink $functional { expr {[lindex $sink 0] eq "port" ? $sink : [continue]} }]
        set functional [lmap sink $functional { expr {[lindex $sink 0] eq "port" ? [continue] : $sink} }]
        if {[llength $ports] >= $capacity} { error "$name drives [llength $ports] ports, which cannot be split" }

        # Buffers of the tree go, and every sink hangs on the register's net.
        foreach buffer $buffers {
            foreach term [$buffer getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set buffered [$term getNet]
                    foreach load [$buffered getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $net
                        }
                    }
                    foreach port [$buffered getBTerms] {
                        $port disconnect
                        $port connect $net
                    }
                }
            }
        }
        foreach buffer $buffers {
            set nets [lmap term [$buffer getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }]
            odb::dbInst_destroy $buffer
            foreach buffered $nets {
                if {$buffered ne "NULL" && $buffered ne $net && [llength [$buffered getITerms]] == 0} { odb::dbNet_destroy $buffered }
            }
            incr removed_buffers
        }

        # Groups by location; the original keeps the ports and the group nearest to it.
        set count [expr {([llength $functional] + [llength $ports] + $capacity - 1) / $capacity}]
        set groups [lmap group [split_sinks $functional $count] { if {![llength $group]} continue; set group }]
        lassign [$original getLocation] original_x original_y
        set nearest 0
        set best 1e30
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {![llength $group]} continue
            lassign [centre $group] x y
            set distance [expr {abs($x - $original_x) + abs($y - $original_y)}]
            if {[llength $ports] + [llength $group] <= $capacity && $distance < $best} {
                set best $distance
                set nearest $index
            }
        }
        set own [concat $ports [lindex $groups $nearest]]
        set others [lreplace $groups $nearest $nearest]

        # Copies one after another, each next to the one before.
        set copies [list [list $original $net $own]]
        set last_x $original_x
        set last_y $original_y
        while {[llength $others]} {
            set pick 0
            set best 1e30
            for {set index 0} {$index < [llength $others]} {incr index} {
                lassign [centre [lindex $others $index]] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$distance < $best} {
                    set best $distance
                    set pick $index
                }
            }
            set group [lindex $others $pick]
            set others [lreplace $others $pick $pick]
            lassign [centre $group] last_x last_y

            incr clone_count
            set number 1
            while {[$block findInst ${name}_clone$number] ne "NULL"} { incr number }
            set clone_name ${name}_clone$number
            set clone [odb::dbInst_create $block [$original getMaster] $clone_name]
            foreach term [$original getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ne "SI"} {
                    [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
                }
            }
            set clone_net [odb::dbNet_create $block ${clone_name}_out]
            [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
            set width [[$clone getMaster] getWidth]
            set height [[$clone getMaster] getHeight]
            set place_x [expr {$original_x + $clone_pull * ($last_x - $original_x)}]
            set place_y [expr {$original_y + $clone_pull * ($last_y - $original_y)}]
            $clone setLocation [expr {round($place_x - $width / 2)}] [expr {round($place_y - $height / 2)}]
            $clone setPlacementStatus PLACED
            foreach sink $group {
                set pin [lindex $sink 1]
                $pin disconnect
                $pin connect $clone_net
            }
            lappend copies [list $clone $clone_net $group]
        }

        puts $list_file "register $name [[$original getMaster] getName] [llength $sinks] sinks [llength $copies] copies [llength $buffers] buffers removed"
        foreach copy $copies {
            lassign $copy inst copy_net group
            puts $list_file "  copy [$inst getName] [llength $group] sinks"
            foreach sink $group {
                lassign $sink kind object
                if {$kind eq "port"} {
                    puts $list_file "    [$object getName]"
                } else {
                    puts $list_file "    [[$object getInst] getName]/[[$object getMTerm] getName]"
                }
            }
        }
    }
}
close $list_file

# RESTITCHING
# Copies stitched in series behind their originals made the core chains of full-4 2,159 to
# 2,520 flops long. Every chain is stitched again by location, as at placement, from the
# net behind its scan_in buffer to the load that leads to its scan_out.
source flow/scan_order.tcl
set chain_ends {}
for {set chain 0} {$chain <= $scan_chain_fab} {incr chain} {
    set entry [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach term [$entry getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set entry [[$inst findITerm Y] getNet]
            break
        }
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set exit $port
    set driver [[$port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set exit [[$driver getInst] findITerm A]
    }
    dict set chain_ends $chain [list $entry $exit]
}
set kept {}
foreach ends [dict values $chain_ends] {
    set driver [[lindex $ends 0] getFirstOutput]
    if {$driver ne "NULL"} { lappend kept [$driver getInst] }
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
}

# Buffers that drove only SI pins are left without loads, and go.
set removed_scan_buffers 0
set removing 1
while {$removing} {
    set removing 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || $inst in $kept} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        if {[llength [lmap term [$output getITerms] { expr {[$term isInputSignal] ? 1 : [continue]} }]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed_scan_buffers
        set removing 1
    }
}

set out [open $build_dir/reports/clone.txt a]
dict for {chain flops} [scan_chain_order] {
    lassign [dict get $chain_ends $chain] entry exit
    set net [stitch_chain $flops $entry]
    $exit disconnect
    $exit connect $net
    puts $out [format "chain %d  %5d flops" $chain [llength $flops]]
}
puts $out "scan buffers removed $removed_scan_buffers"
close $out

foreach net $held_nets { $net setDoNotTouch 1 }

# REPAIR AND LEGALISATION
# The copies load the nets that feed their D pins, which the repair buffers again.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns $repair_tns_percent -max_iterations $repair_iterations
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set out [open $build_dir/reports/clone.txt a]
puts $out "registers cloned  $register_count"
puts $out "copies added      $clone_count"
puts $out "buffers removed   $removed_buffers"
close $out
puts [exec cat $build_dir/reports/clone.txt]
report_slack clone.txt "register cloning and legalisation"

write_checkpoint cloned
