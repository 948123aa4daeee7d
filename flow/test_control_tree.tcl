# TEST CONTROL TREES
# scan_en and test_mode get a tree of their own, built by region, in place of the buffer
# chains that repair_design strings along them (full-4 had 31 buffers in series on scan_en,
# 2.9 ns at SS, and 119 SE pins over the slew limit after routing). The tree's nets and
# buffers are dont_touch, so the later repair_design runs leave them as built.
set test_control_ports {scan_en test_mode}
set test_leaf_fanout 32
set test_leaf_span 24.0                    ;# half-perimeter of a leaf region, in um
set test_branch_fanout 12
set test_wide_fanout 4                     ;# for regions wider than test_wide_span
set test_wide_span 150.0
set test_span_growth 2.5                   ;# each level's region span against the one below
set test_feed_spacing 90.0                 ;# between repeaters from the port, in um
set test_buffer_sizes [lmap buffer {BUFx4 BUFx8 BUFx12} { primary_cell $buffer }]

# Buffers are sized for half the library's 320 ps slew limit on placement parasitics,
# because routed wires are longer than the estimate and the route stage repairs with a
# 15% slew margin on every net but these.
set test_slew_target_ps 160

# Every input pin below a net, through buffers, and the buffers on the way.
proc control_loads {net} {
    set loads {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } else {
                lappend loads $term
            }
        }
    }
    return [list $loads $buffers]
}

proc term_point {term} {
    set box [[$term getInst] getBBox]
    return [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc point_span {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Splits points into count groups of near equal size, halving along the longer side.
proc split_points {points count} {
    if {$count <= 1 || [llength $points] <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set first [expr {$count / 2}]
    set cut [expr {[llength $points] * $first / $count}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Groups of at most fanout points, halved again while a group spans more than the limit.
proc cluster_points {points fanout span} {
    set groups {}
    foreach group [split_points $points [expr {([llength $points] + $fanout - 1) / $fanout}]] {
        if {[llength $group] > 1 && [point_span $group] > $span} {
            lappend groups {*}[cluster_points $group [expr {([llength $group] + 1) / 2}] $span]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# The centre of a group, moved off any macro and its halo to the nearest side.
proc group_centre {group} {
    global test_macro_boxes
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]]] / [llength $group])}]
    for {set moves 0} {$moves < 4} {incr moves} {
        set inside 0
        foreach box $test_macro_boxes {
            lassign $box x_min y_min x_max y_max
            if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
            set inside 1
            set sides [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
                [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
            break
        }
        if {!$inside} break
    }
    return [list $x $y]
}

proc place_buffer {buffer x y} {
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}

# One buffer per group, at the group's centre, driving the group's pins.
proc buffer_groups {groups name_prefix master} {
    global test_tree_buffers
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block $master ${name_prefix}_$index]
        set net [odb::dbNet_create $block ${name_prefix}_${index}_y]
        incr index
        [$buffer findITerm Y] connect $net
        foreach point $group {
            set term [lindex $point 0]
            $term disconnect
            $term connect $net
        }
        lassign [group_centre $group] x y
        place_buffer $buffer $x $y
        lappend test_tree_buffers $buffer
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(($macro_halo + 1.0) * $dbu)}]
set test_macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend test_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set test_masters [lmap name $test_buffer_sizes { [ord::get_db] findMaster $name }]
set test_tree_buffers {}

foreach port $test_control_ports {
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]

    # OLD BUFFERS
    # A tree built by an earlier stage is dont_touch and goes like any other buffer.
    lassign [control_loads $port_net] loads buffers
    if {![llength $loads]} { error "$port drives no pins" }
    foreach buffer $buffers {
        $buffer setDoNotTouch 0
        foreach term [$buffer getITerms] {
            if {[$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 0 }
        }
    }
    $port_net setDoNotTouch 0
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }

    # LEVELS
    # Leaves take BUFx4 and the levels above BUFx8, and sizing below upsizes where the slew
    # asks. Levels are added until one buffer, near the centre of the loads, heads the tree.
    # Wide regions take few loads, because one buffer with eight loads across the core had
    # 318 ps of slew at SS on placement parasitics.
    set points [lmap term $loads { term_point $term }]
    set span [expr {$test_leaf_span * $dbu}]
    set points [buffer_groups [cluster_points $points $test_leaf_fanout $span] ${port}_tree_1 [lindex $test_masters 0]]
    set levels 1
    while {[llength $points] > 1} {
        incr levels
        set span [expr {$span * $test_span_growth}]
        set fanout [expr {$span > $test_wide_span * $dbu ? $test_wide_fanout : $test_branch_fanout}]
        set points [buffer_groups [cluster_points $points $fanout $span] ${port}_tree_$levels [lindex $test_masters 1]]
    }

    # FEED FROM THE PORT
    # A single wire from the pin to the head of the tree would cross half the core, so
    # repeaters are placed along it, the first one at the pin.
    lassign [lindex $points 0] load head_x head_y
    set pin_box [$bterm getBBox]
    set width [[lindex $test_masters 1] getWidth]
    set height [[lindex $test_masters 1] getHeight]
    set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $width), [$core xMax] - $width)}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $height), [$core yMax] - $height)}]
    set run_x [expr {$head_x - $pin_x}]
    set run_y [expr {$head_y - $pin_y}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set spacing [expr {$test_feed_spacing * $dbu}]
    set repeaters [expr {int(ceil($length / $spacing))}]
    for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
        set distance [expr {$length * $index / $repeaters}]
        if {$distance <= abs($run_x)} {
            set x [expr {$pin_x + ($run_x < 0 ? -$distance : $distance)}]
            set y $pin_y
        } else {
            set x $head_x
            set y [expr {$pin_y + ($run_y < 0 ? -1 : 1) * ($distance - abs($run_x))}]
        }
        set points [buffer_groups [list [list [list $load $x $y]]] ${port}_tree_feed_$index [lindex $test_masters 1]]
        set load [lindex $points 0 0]
        incr levels
    }
    $load connect $port_net
    puts "test_control_tree: $port drives [llength $loads] pins through $levels levels, [llength $buffers] old buffers removed"
}

# SIZING
# Leaves first, so that each level is sized against the input pins of the one below.
estimate_parasitics -placement
foreach buffer $test_tree_buffers {
    set net [[$buffer findITerm Y] getNet]
    set size [lsearch $test_buffer_sizes [[$buffer getMaster] getName]]
    while {$size < [llength $test_buffer_sizes] - 1} {
        set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets [$net getName]]] { get_property $pin slew_max }]]
        if {$slew <= $test_slew_target_ps} break
        incr size
        $buffer swapMaster [lindex $test_masters $size]
    }
}

# LEGALISATION AND DONT_TOUCH
# global_connect passes over dont_touch cells, so the supply pins are joined first.
detailed_placement
global_connect
foreach buffer $test_tree_buffers {
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
foreach port $test_control_ports {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}
estimate_parasitics -placement

# REPORT
# Latest arrival of core_clk paths at a pin or port, by corner, in ps.
proc core_arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                lassign [$path tag] index corner transition clock
                if {$clock ne "core_clk"} continue
                set arrival [sta::time_sta_ui [$path arrival]]
                if {![dict exists $found $corner] || $arrival > [dict get $found $corner]} { dict set found $corner $arrival }
            }
            $paths finish
        }
    }
    return $found
}

# Each tree by corner: levels from the port to a load, worst slew on its nets, and the
# delay from the port to the latest load.
proc report_test_trees {file} {
    global build_dir test_control_ports
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set out [open $build_dir/reports/$file a]
    puts $out [format "%-10s %-8s %6s %6s %8s %8s %9s  %s" port corner levels loads buffers "slew ps" "delay ps" sizes]
    foreach port $test_control_ports {
        set port_net [[$block findBTerm $port] getNet]
        lassign [control_loads $port_net] loads buffers
        set sizes {}
        foreach buffer $buffers {
            dict incr sizes [regsub {_ASAP7_75t_\w+$} [[$buffer getMaster] getName] {}]
        }
        set levels 0
        set net $port_net
        while {$net ne "NULL"} {
            set next "NULL"
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && [$term getInst] in $buffers} { set next [[[$term getInst] findITerm Y] getNet] }
            }
            if {$next eq "NULL"} break
            incr levels
            set net $next
        }

        set pins {}
        foreach net [concat [list $port_net] [lmap buffer $buffers { [$buffer findITerm Y] getNet }]] {
            lappend pins {*}[get_pins -of_objects [get_nets [$net getName]]]
        }
        set start [core_arrivals [sta::get_port_pin_error port [get_ports $port]]]
        set latest {}
        foreach term $loads {
            set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
            dict for {corner arrival} [core_arrivals $pin] {
                if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} { dict set latest $corner $arrival }
            }
        }
        foreach corner [sta::scenes] {
            set scene [sta::find_scene $corner]
            set slew 0.0
            foreach pin $pins {
                foreach vertex [$pin vertices] {
                    foreach edge {rise fall} {
                        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
                    }
                }
            }
            set delay [expr {[dict exists $latest $corner] ? [dict get $latest $corner] - [dict get $start $corner] : "nan"}]
            puts $out [format "%-10s %-8s %6d %6d %8d %8.1f %9.1f  %s" $port $corner $levels [llength $loads] \
                [llength $buffers] $slew $delay $sizes]
        }
    }
    close $out
}
file delete $build_dir/reports/test_tree.txt
report_test_trees test_tree.txt
puts [exec cat $build_dir/reports/test_tree.txt]
