# North pins run west to east along the whole edge in file order. West pins run
# north to south above the RE banks, so none lands beside a macro.

set edges {north {} west {}}
set order [open $pin_order_file]
while {[gets $order line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line edge port
    if {[$block findBTerm $port] eq "NULL"} {
        error "$pin_order_file names $port, which the netlist lacks"
    }
    dict lappend edges $edge $port
}
close $order
set placed [concat {*}[dict values $edges]]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "[$bterm getName] has no place in $pin_order_file"
    }
}

proc track_grid {layer_name} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"} {
        set origins [$grid getGridX]
    } else {
        set origins [$grid getGridY]
    }
    set first [lindex $origins 0]
    set pitch [expr {[lindex $origins 1] - $first}]
    return [list [expr {$first / double($dbu)}] [expr {$pitch / double($dbu)}]]
}

proc on_track {value grid} {
    lassign $grid first pitch
    return [expr {$first + round(($value - $first) / $pitch) * $pitch}]
}

# NORTH EDGE
set north_pins [dict get $edges north]
set north_grid [track_grid $north_pin_layer]
set start [expr {$core_left + 1.0}]
set step [expr {($core_right - 1.0 - $start) / ([llength $north_pins] - 1)}]
set index 0
foreach port $north_pins {
    set x [on_track [expr {$start + $index * $step}] $north_grid]
    place_pin -pin_name $port -layer $north_pin_layer -location [list $x [expr {$die_height - $pin_depth / 2}]] \
        -pin_size [list 0.024 $pin_depth]
    incr index
}

# WEST EDGE
set west_pins [dict get $edges west]
set west_grid [track_grid $west_pin_layer]
set bank_top [expr {[[[lindex $banks 0] getBBox] yMax] / double($dbu)}]
set high [expr {$core_top - 1.0}]
set low [expr {$bank_top + $macro_halo + 1.0}]
set step [expr {($high - $low) / ([llength $west_pins] - 1)}]
set index 0
foreach port $west_pins {
    set y [on_track [expr {$high - $index * $step}] $west_grid]
    place_pin -pin_name $port -layer $west_pin_layer -location [list [expr {$pin_depth / 2}] $y] \
        -pin_size [list $pin_depth 0.024]
    incr index
}
