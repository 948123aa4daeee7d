source flow/common.tcl

# SECOND ECO ROUND, SECOND SESSION: THE SWAPS ON THE ROUTED DATABASE
# Makes the threshold swaps of build/eco_swaps.txt (flow/eco_swap.tcl) on the ECO's routed
# database, with no timing loaded, and checks that no cell moved, no outline changed and
# every routed net keeps its wire.
read_db $build_dir/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc routed_net_count {} {
    global block
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
    }
    return $count
}
set routed_nets [routed_net_count]

set handle [open $build_dir/eco_swaps.txt]
set lines [split [string trim [read $handle]] \n]
close $handle
set count 0
foreach line $lines {
    if {$line eq ""} continue
    # Not read as a Tcl list, which would take the backslashes out of escaped names.
    if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} { error "eco apply: cannot read the line '$line'" }
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco apply: no cell $name or master $master_name" }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco apply: $master_name has another outline than [$old getName]"
    }
    set place [$inst getLocation]
    if {![$inst swapMaster $master]} { error "eco apply: $name could not take $master_name" }
    if {[$inst getLocation] ne $place} { error "eco apply: $name moved" }
    incr count
}
set after [routed_net_count]
if {$after != $routed_nets} { error "eco apply: $after nets with wires after the swaps, $routed_nets before" }
puts "eco apply: $count cells swapped, $after nets keep their wires"

write_checkpoint eco_swapped
