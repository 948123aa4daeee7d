source flow/common.tcl

# The ECO's router runs in a session of its own on the repair's checkpoint, with no timing
# libraries loaded, since it needs only the layout and the guides.
read_db $build_dir/eco_grouted.odb
set block [ord::get_db_block]
set_routing_rules

# DETAILED ROUTE
# The repair's session ends before the router starts, so that the router has the machine's
# memory to itself, as in the route stage. The router works over the whole design again, not
# only the changed nets, so this costs about as much as the route stage's first pass. On full-4's routed database, with four threads, it
# reached 27 GB at 10% of pass 0 and stopped at a 30 GB limit.
# It can also stop on a pin without an access point (DRT-1231) on a net that repair did not
# touch. Removing that net's wire as well and routing again has cleared it.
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
        if {$net ne "NULL" && $net ne ""} { lappend nets $net }
    }
    return $nets
}

set router_iterations [setting_from_env ECO_ROUTER_ITERATIONS $router_iterations]
set route_log $build_dir/reports/eco_route.log
for {set attempt 1} {1} {incr attempt} {
    # tee runs its command as a list, without substitution, so the words are made here.
    if {![catch {tee -file $route_log [list detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
            -droute_end_iter $router_iterations -verbose 1]} message]} break
    set blocked {}
    set handle [open $route_log]
    foreach line [split [read $handle] \n] {
        if {[string match {*DRT-1231*} $line]} { lappend blocked {*}[nets_named $line] }
    }
    close $handle
    if {$attempt >= 3 || ![llength $blocked]} { error $message }
    foreach net [lsort -unique $blocked] {
        if {[$net getWire] ne "NULL"} {
            puts "eco: wire of [$net getName] removed after DRT-1231"
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect

write_checkpoint eco
