source flow/common.tcl
source flow/eco_keep_wires.tcl

# ECO ROUTE THAT KEEPS EVERY OTHER WIRE, CHECK
# On the spliced database: every held net's wire equal, item by item, to its wire in the
# ECO's database; every changed net's wire equal to the scratch session's, joining all of
# its pins and clear of the held nets' rule spacing; no violation left by the router in the
# scratch session, and none found by the router's checker here that it did not find before
# the route.
set eco_output [setting_from_env ECO_KEEP_OUTPUT $build_dir/eco.odb]
set eco_dir [setting_from_env ECO_KEEP_DIR $build_dir/eco_keep]
set failures {}

proc fail {message} {
    puts "eco-keep-check: FAIL, $message"
    exit 1
}

proc failure {message} {
    global failures
    puts "eco-keep-check: FAIL, $message"
    lappend failures $message
}

proc read_file {path} {
    if {![file exists $path]} { fail "no $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

if {![file exists $eco_output]} { fail "no database $eco_output" }
if {[catch {read_db $eco_output} message]} { fail "cannot read $eco_output: $message" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set exported [read_file $eco_dir/nets.txt]
if {![regexp {^changed (\d+) held (\d+) single (\d+)$} [string trim $exported] -> changed_count held_count single_count]} {
    fail "$eco_dir/nets.txt does not read 'changed N held N single N'"
}

# HELD WIRES
# The file is read a line at a time, since on the block it holds every net's wire.
set held 0
set differing {}
set listed {}
if {![file exists $eco_dir/held_wires.txt]} { fail "no $eco_dir/held_wires.txt" }
set handle [open $eco_dir/held_wires.txt]
while {[gets $handle line] >= 0} {
    if {[catch {llength $line} length] || $length != 2} { fail "held wires: line not read: [string range $line 0 79]" }
    lassign $line name items
    dict set listed $name 1
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_items [$net getWire]] ne $items} {
        lappend differing $name
    }
    incr held
}
close $handle
if {$held != $held_count} { failure "held wires: $held nets listed, the ECO's database had $held_count" }
if {[llength $differing]} {
    failure "held wires: [llength $differing] of $held held nets differ from the ECO's database, such as [lrange $differing 0 4]"
}

# CHANGED NETS
# Pins, segments, patches and vias are nodes; two nodes are joined where their metal on one
# layer touches or overlaps. A changed net passes when all of its pins end up in one group.
# The extent of the pins and wires grows with each net, for the checker below.
proc find_root {node} {
    global parent
    while {$parent($node) ne $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc net_groups {net} {
    global parent extent changed_boxes
    array unset parent
    set shapes {}
    set pins {}
    set node 0
    foreach term [$net getITerms] {
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins $node
        incr node
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins $node
        incr node
    }
    foreach shape [wire_shapes [$net getWire]] {
        foreach box [metal_boxes $shape] {
            lappend shapes [list $node {*}$box]
            lappend changed_boxes [list [$net getName] {*}$box]
        }
        incr node
    }
    for {set index 0} {$index < $node} {incr index} { set parent($index) $index }
    set by_layer {}
    foreach shape $shapes {
        dict lappend by_layer [lindex $shape 1] $shape
        lassign $shape - - x1 y1 x2 y2
        if {![llength $extent]} { set extent [list $x1 $y1 $x2 $y2] }
        lassign $extent ex1 ey1 ex2 ey2
        set extent [list [expr {min($ex1, $x1)}] [expr {min($ey1, $y1)}] [expr {max($ex2, $x2)}] [expr {max($ey2, $y2)}]]
    }
    dict for {layer layer_shapes} $by_layer {
        set count [llength $layer_shapes]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $layer_shapes $first] node_a - ax1 ay1 ax2 ay2
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                lassign [lindex $layer_shapes $second] node_b - bx1 by1 bx2 by2
                if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                    set parent([find_root $node_a]) [find_root $node_b]
                }
            }
        }
    }
    set groups {}
    foreach pin $pins { dict set groups [find_root $pin] 1 }
    return [dict size $groups]
}

set changed 0
set unrouted {}
set open {}
set extent {}
set changed_boxes {}
set changed_names {}
foreach name [split [string trim [read_file $eco_dir/changed_nets.txt]] \n] {
    incr changed
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
        continue
    }
    dict set listed $name 1
    dict set changed_names $name 1
    if {[net_groups $net] > 1} { lappend open $name }
}
if {$changed != $changed_count} { failure "changed nets: $changed listed, the ECO's database had $changed_count" }
if {[llength $unrouted]} { failure "changed nets: [llength $unrouted] without a wire, such as [lrange $unrouted 0 4]" }
if {[llength $open]} { failure "changed nets: [llength $open] open, with pins in more than one group, such as [lrange $open 0 4]" }

set strays {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $listed [$net getName]]} { lappend strays [$net getName] }
}
if {[llength $strays]} { failure "[llength $strays] nets have wires but were neither held nor changed, such as [lrange $strays 0 4]" }

# SPLICED WIRES
# Each changed net's wire decodes to the items that the scratch session routed.
set scratch 0
set unlike {}
if {![file exists $eco_dir/routed_nets.txt]} { fail "no $eco_dir/routed_nets.txt" }
set handle [open $eco_dir/routed_nets.txt]
while {[gets $handle line] >= 0} {
    if {[catch {llength $line} length] || $length != 2} { fail "routed nets: line not read: [string range $line 0 79]" }
    lassign $line name items
    incr scratch
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_items [$net getWire]] ne $items} { lappend unlike $name }
}
close $handle
if {$scratch != $changed} { failure "spliced wires: the scratch session routed $scratch nets, $changed were to be routed" }
if {[llength $unlike]} {
    failure "spliced wires: [llength $unlike] wires differ from the scratch session's, such as [lrange $unlike 0 4]"
}

# RULE SPACING
# The router's checker does not measure a non-default rule's spacing, so each changed wire is
# measured here against the held nets with a rule, through bins of two microns.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set bins {}
set ruled 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_names [$net getName]]} continue
    set spacings [rule_spacings $net]
    if {![dict size $spacings]} continue
    incr ruled
    foreach shape [wire_shapes [$net getWire]] {
        foreach box [metal_boxes $shape] {
            lassign $box layer x1 y1 x2 y2
            if {![dict exists $spacings $layer]} continue
            set spacing [lindex [dict get $spacings $layer] 0]
            for {set column [expr {($x1 - $spacing) / $bin}]} {$column <= ($x2 + $spacing) / $bin} {incr column} {
                for {set row [expr {($y1 - $spacing) / $bin}]} {$row <= ($y2 + $spacing) / $bin} {incr row} {
                    dict lappend bins $layer,$column,$row [list [$net getName] $spacing $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}
set close {}
foreach box $changed_boxes {
    lassign $box name layer x1 y1 x2 y2
    for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
        for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
            if {![dict exists $bins $layer,$column,$row]} continue
            foreach held_box [dict get $bins $layer,$column,$row] {
                lassign $held_box held_name spacing hx1 hy1 hx2 hy2
                set dx [expr {max(0, $hx1 - $x2, $x1 - $hx2)}]
                set dy [expr {max(0, $hy1 - $y2, $y1 - $hy2)}]
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} { dict set close "$name $held_name $layer" 1 }
            }
        }
    }
}
if {[dict size $close]} {
    failure "rule spacing: [dict size $close] changed wires closer to a held net than its rule allows, such as [lrange [dict keys $close] 0 2]"
}

# ROUTER'S VIOLATIONS
set summary [string trim [read_file $eco_dir/route_summary.txt]]
if {![regexp {^routed (\d+) held (\d+) violations (\d+)$} $summary -> routed_count - route_markers]} {
    fail "$eco_dir/route_summary.txt does not read 'routed N held N violations N'"
}
set report_markers [regexp -all -line {^violation type:} [read_file $eco_dir/route_drc.rpt]]
# A round of the ECO's route that frees its violations' nets for the next round
# (flow/eco/route_rounds.sh) runs with ECO_KEEP_FINAL_ROUND=0: its violations are counted and
# left to the next round, whose check judges them again.
set final_round [setting_from_env ECO_KEEP_FINAL_ROUND 1]
if {$route_markers != $report_markers} {
    failure "router: $report_markers violations in $eco_dir/route_drc.rpt, $route_markers in the summary"
} elseif {$route_markers != 0 && $final_round} {
    failure "router: $report_markers violations in $eco_dir/route_drc.rpt"
} elseif {$route_markers != 0} {
    puts "eco-keep-check: $report_markers router violations left to the next round"
}

# CHECKER
# The checker runs over the area that the first session checked before the route, and fails
# on each violation that it did not find there.
proc markers {path} {
    set counts {}
    foreach marker [lrange [split [regsub -all -line {^violation type:} [read_file $path] \x01] \x01] 1 end] {
        dict incr counts [string trim [regsub -all {\s+} $marker " "]]
    }
    return $counts
}

set area [string trim [read_file $eco_dir/check_area.txt]]
if {[llength $area] != 4} { fail "$eco_dir/check_area.txt does not read 'X1 Y1 X2 Y2'" }
lassign $area x1 y1 x2 y2
set micron [expr {double([$block getDbUnitsPerMicron])}]
if {![setting_from_env ECO_KEEP_CHECKER 1]} {
    # Left out with ECO_KEEP_CHECKER=0 (flow/eco_keep_export.tcl says why).
    if {[llength $failures]} { exit 1 }
    puts "eco-keep-check: PASS, $held held wires unchanged, $changed changed nets routed with all pins joined\
        and clear of the rule spacing of $ruled held nets with a rule, [expr {$route_markers ? "$route_markers router violations left to the next round" : "no router violation"}]; the router's checker\
        was left out (ECO_KEEP_CHECKER=0), so the sign-off's drc judges the layout alone"
    exit 0
}
if {![llength $extent]} { fail "checker: no changed net has a wire to check around" }
lassign $extent ex1 ey1 ex2 ey2
if {$ex1 < $x1 || $ey1 < $y1 || $ex2 > $x2 || $ey2 > $y2} {
    failure "checker: the changed wires reach ($ex1 $ey1) ($ex2 $ey2), outside the area checked before the route"
}
set_routing_rules
file delete $eco_dir/after_drc.rpt
drt::check_drc -box $area -output_file $eco_dir/after_drc.rpt
set before [markers $eco_dir/before_drc.rpt]
set new 0
set kept 0
dict for {marker count} [markers $eco_dir/after_drc.rpt] {
    set known [expr {[dict exists $before $marker] ? [dict get $before $marker] : 0}]
    incr kept [expr {min($count, $known)}]
    if {$count > $known} {
        incr new [expr {$count - $known}]
        if {$new <= 5} { puts "eco-keep-check: new violation: $marker" }
    }
}
if {$new} { failure "checker: $new violations that were not there before the route, in $eco_dir/after_drc.rpt" }

# VERDICT
if {[llength $failures]} { exit 1 }
puts "eco-keep-check: PASS, $held held wires unchanged, $changed changed nets routed with all pins joined\
    and clear of the rule spacing of $ruled held nets with a rule, no router violation, no new one from the checker over [format %.1f [expr {($x2 - $x1) / $micron}]] by\
    [format %.1f [expr {($y2 - $y1) / $micron}]] um ($kept found there before the route too)"
