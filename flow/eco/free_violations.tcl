source flow/common.tcl
source flow/eco_keep_wires.tcl

# FUNCTIONAL ECO, ROUTE IN ROUNDS: NETS OF THE ROUTER'S VIOLATIONS FREED FOR THE NEXT ROUND
# A round of the keeping route ends with the violations that its router could not mend,
# since every wire around them was held. The nets that each violation names lose their
# wires here and get guides from a global route of the nets without wires, so that the next
# round routes them again with every other wire held, the last round's new wires among them.
# A violation that names no net with a wire frees the nets whose wires cross its box on its
# layer. A report that cannot be read, or a violation that frees nothing, stops the stage.
set free_input [setting_from_env ECO_FREE_INPUT ""]
set free_report [setting_from_env ECO_FREE_REPORT ""]
set free_output [setting_from_env ECO_FREE_OUTPUT ""]
set free_list [setting_from_env ECO_FREE_LIST ""]
foreach name {free_input free_report free_output free_list} {
    if {[set $name] eq ""} { error "eco free: [string toupper ECO_[string range $name 5 end]] is not set" }
}
if {![file exists $free_report]} { error "eco free: no router report $free_report" }
read_db $free_input
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# REPORT
# Each violation is a 'violation type:' line, a 'srcs:' line and a 'bbox = ( x1, y1 ) -
# ( x2, y2 ) on Layer NAME' line in microns, with other lines between them in some versions.
set markers {}
set marker {}
set handle [open $free_report]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
        if {[dict size $marker]} { error "eco free: $free_report line $number: a violation without a box before it" }
        set marker [dict create type $type srcs {}]
    } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
        if {![dict size $marker]} { error "eco free: $free_report line $number: sources outside a violation" }
        dict set marker srcs $sources
    } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line \
            -> x1 y1 x2 y2 layer]} {
        if {![dict size $marker]} { error "eco free: $free_report line $number: a box outside a violation" }
        dict set marker box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]
        dict set marker layer $layer
        lappend markers $marker
        set marker {}
    } elseif {![dict size $marker]} {
        error "eco free: $free_report line $number not read: $line"
    }
}
close $handle
if {[dict size $marker]} { error "eco free: $free_report ends inside a violation" }
if {![llength $markers]} { error "eco free: $free_report holds no violation, so there is nothing to free" }

# NETS NAMED BY EACH VIOLATION
# A source is a net, a pin of an instance (its net), a port (its net) or an obstruction,
# with or without a kind in front ('net:', 'iterm:', 'bterm:' and the like).
proc source_net {token} {
    global block
    regsub {^(net|iterm|bterm|inst|instTerm|blockage|obs):} $token {} name
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
    set bterm [$block findBTerm [regsub {^PIN/} $name {}]]
    if {$bterm ne "NULL"} { return [$bterm getNet] }
    return NULL
}

proc freeable {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"}]
}

set freed {}
set by_box {}
foreach marker $markers {
    set named 0
    # Split on blanks, not read as a Tcl list, so that an escaped bracket in a name stays.
    foreach token [regexp -all -inline {\S+} [dict get $marker srcs]] {
        set net [source_net $token]
        if {[freeable $net]} {
            dict set freed [$net getName] $net
            incr named
        }
    }
    if {!$named} { lappend by_box $marker }
}

# VIOLATIONS WITHOUT A NET: THE WIRES ACROSS THEIR BOX
if {[llength $by_box]} {
    set bin [expr {2 * $micron}]
    set bins {}
    foreach marker $by_box {
        lassign [dict get $marker box] x1 y1 x2 y2
        for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
            for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                dict lappend bins $column,$row $marker
            }
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {![freeable $net]} continue
        foreach shape [wire_shapes [$net getWire]] {
            foreach box [metal_boxes $shape] {
                lassign $box layer x1 y1 x2 y2
                for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
                    for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                        if {![dict exists $bins $column,$row]} continue
                        foreach marker [dict get $bins $column,$row] {
                            lassign [dict get $marker box] mx1 my1 mx2 my2
                            if {$layer eq [dict get $marker layer] && $x1 <= $mx2 && $mx1 <= $x2 && $y1 <= $my2 && $my1 <= $y2} {
                                dict set freed [$net getName] $net
                                dict set found $marker 1
                            }
                        }
                    }
                }
            }
        }
    }
    foreach marker $by_box {
        if {![dict exists $found $marker]} {
            error "eco free: a violation frees no net: [dict get $marker type] at [dict get $marker box] on [dict get $marker layer],\
                sources '[dict get $marker srcs]'"
        }
    }
}

# FREED NETS AND THEIR GUIDES
dict for {name net} $freed {
    odb::dbWire_destroy [$net getWire]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
set handle [open $free_list w]
puts $handle "# written by flow/eco/free_violations.tcl from $free_report: [llength $markers] violations,\
    [llength $by_box] of them by their box"
foreach name [lsort [dict keys $freed]] { puts $handle $name }
close $handle
puts "eco free: [llength $markers] violations in $free_report free [dict size $freed] nets\
    ([llength $by_box] violations by their box)"

# GUIDES
# On a routed database the global router routes only the nets without wires.
set_routing_rules
global_route -allow_congestion -verbose -congestion_iterations [setting_from_env ECO_CONGESTION_ITERATIONS 10]
set missing {}
dict for {name net} $freed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { lappend missing $name }
}
if {[llength $missing]} { error "eco free: [llength $missing] freed nets got no guides, such as [lrange $missing 0 4]" }
write_db $free_output
