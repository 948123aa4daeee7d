source flow/common.tcl

# ECO ON THE ROUTED DATABASE, THIRD SESSION: DETAILED ROUTE OF THE REPAIRED DESIGN
# The router runs in a session of its own on the guides' checkpoint, with no timing
# libraries loaded, and routes every net again: each net that kept its wire loses it and
# keeps the guides of the global-route stage, which the route stage followed, and the
# changed nets follow their new guides.
#
# Two ways of routing the changed nets alone around the kept wires failed on full-6's and
# full-7's routed databases. With every guide kept, the router assigned tracks to all
# 151,121 nets again (724,977 vertical track wires) over their own wires, and an earlier
# attempt that way (commit 3676962) counted 2,240,589 violations at half of its first pass.
# With the kept nets' guides cleared, it assigned tracks to the changed nets alone, but its
# memory grew with the kept wires in each region: on full-7, 42.5 GB at a fifth of its first
# pass (the route stage: 25.6 GB), and the machine swapped with 12 GB out, so it was
# stopped. A route of the whole design from its guides needs what the route stage needs,
# and flow/router_session.py holds both to the same bound.
read_db $build_dir/eco_grouted.odb
set block [ord::get_db_block]
set_routing_rules

proc connected_pins {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set rerouted 0
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    } elseif {[connected_pins $net] > 1} {
        incr changed
    }
    if {[connected_pins $net] > 1 && ![llength [$net getGuides]]} {
        error "eco route: [$net getName] has no guides"
    }
}
puts "eco route: $rerouted nets lose their wires and keep their guides, $changed changed nets take new guides"

# DETAILED ROUTE
# Passes run until no violation is left or the make variable ROUTER_ITERATIONS ends them.
# Should the router stop on a pin without an access point (DRT-1231), the stage names the
# nets and stops.
proc nets_named {line} {
    global block
    set nets {}
    foreach word [split $line] {
        set word [string trimright $word .,:]
        set net [$block findNet $word]
        if {$net eq "NULL" && [string first / $word] > 0} {
            set term [$block findITerm $word]
            if {$term ne "NULL"} { set net [$term getNet] }
        }
        if {$net ne "NULL" && $net ne ""} { lappend nets [$net getName] }
    }
    return $nets
}

set router_iterations [setting_from_env ROUTER_ITERATIONS $router_iterations]
set route_log $build_dir/reports/eco_route.log
# tee runs its command as a list, without substitution, so the words are made here.
if {[catch {tee -file $route_log [list detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
        -droute_end_iter $router_iterations -verbose 1]} message]} {
    set blocked {}
    set handle [open $route_log]
    foreach line [split [read $handle] \n] {
        if {[string match {*DRT-1231*} $line]} { lappend blocked {*}[nets_named $line] }
    }
    close $handle
    if {[llength $blocked]} { puts "eco route: DRT-1231 on [lsort -unique $blocked]" }
    error $message
}
global_connect

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [connected_pins $net] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "eco route: [llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]" }
set handle [open $build_dir/reports/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco route: every net has its wire, $markers router violations left"
write_checkpoint eco
