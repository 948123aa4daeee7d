source flow/common.tcl

# ECO ON THE ROUTED DATABASE, THIRD SESSION: DETAILED ROUTE OF THE CHANGED NETS
# The router runs in a session of its own on the guides' checkpoint, with no timing
# libraries loaded. Every net that keeps its wire loses its guides first. With them, the
# router assigns tracks to every net again: on a repair of full-6's routed database it laid
# 724,977 vertical track wires for all 151,121 nets, and an earlier attempt that way (commit
# 3676962) counted 2,240,589 violations at half of its first pass. With the guides of the
# 150,299 nets that keep their wires cleared, it laid 1,909, for the 535 changed nets alone.
# Its memory does not shrink with the work: with the guides cleared it still reached 33.7 GB
# at a fifth of its first pass, where the route stage stood at 25.6 GB, so it needs the
# machine to itself, as the route stage does.
read_db $build_dir/eco_grouted.odb
set block [ord::get_db_block]
set_routing_rules

proc connected_pins {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set kept 0
set to_route 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    } elseif {[connected_pins $net] > 1} {
        if {![llength [$net getGuides]]} { error "eco route: [$net getName] has neither a wire nor guides" }
        incr to_route
    }
}
puts "eco route: $kept nets keep their wires and lose their guides, $to_route nets to route"

# DETAILED ROUTE
# Passes run until no violation is left or the make variable ROUTER_ITERATIONS ends them.
# The router can stop on a pin without an access point (DRT-1231), on a net that repair did
# not touch ('signoff help closing'). Such a net has lost its guides here, so the stage
# names the nets and stops rather than route them without guides.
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
