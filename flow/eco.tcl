source flow/common.tcl

open_design $build_dir/routed.odb $corners
set block [ord::get_db_block]
set_layer_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file delete $build_dir/reports/eco.txt

# Pins over their slew and capacitance limits at each corner, listed in reports/eco_*.txt.
proc report_electrical {file title} {
    global build_dir corners
    set out [open $build_dir/reports/$file a]
    puts $out $title
    foreach corner $corners {
        set counts {}
        foreach check {slew capacitance} {
            set listing $build_dir/reports/eco_${check}_$corner.txt
            report_check_types -scenes $corner -max_$check -violators > $listing
            set handle [open $listing]
            lappend counts [regexp -all {\(VIOLATED\)} [read $handle]]
            close $handle
        }
        puts $out [format "  %-8s slew over %6d pins   capacitance over %6d pins" $corner {*}$counts]
    }
    close $out
    puts [exec tail -[expr {[llength $corners] + 1}] $build_dir/reports/$file]
}

# Extracted parasitics at every corner, then constraints, so that the port budgets count from
# the routed tree. The kit has one set of extraction rules, so every corner reads the same SPEF.
proc read_extracted {name} {
    global build_dir platform_dir corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/$name.spef
    }
}

# EXTRACTION
read_extracted eco_routed
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_slack eco.txt "routed, extracted"
report_electrical eco.txt "routed, extracted"

# CELLS AND NETS BEFORE REPAIR
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# REPAIR
# Nets that repair changes get placement estimates, the others keep their extracted values.
est::set_parasitics_src placement
global_route -start_incremental
set eco_slew_margin 15
set eco_cap_margin 15
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -repair_tns $repair_tns_percent -max_iterations $repair_iterations
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $repair_dont_use
report_slack eco.txt "repair, changed nets estimated"
report_electrical eco.txt "repair, changed nets estimated"

# LEGALISATION
# Only new and resized cells may move, so every cell that repair left alone is locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# NETS TO REROUTE
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set moved $name 1
    }
}
# Most changed nets have lost their wires by now (all 1,567 in full-4's test), the rest go here.
set changed_nets 0
set removed_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {$changed} break
        set changed [dict exists $moved [string range $pin 0 [string last / $pin]-1]]
    }
    if {!$changed} continue
    incr changed_nets
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed_wires
    }
}
puts "eco: [dict size $moved] cells new, resized or moved, $changed_nets nets changed, $removed_wires wires removed"
write_checkpoint eco_grouted

# DETAILED ROUTE
# The router works over the whole design again, not only the changed nets, so this costs about
# as much as the route stage's first pass. On full-4's routed database, with four threads, it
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
    if {![catch {tee -file $route_log {detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
            -droute_end_iter $router_iterations -verbose 1}} message]} break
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

# RESULT
read_extracted eco
report_slack eco.txt "ECO route, extracted"
report_electrical eco.txt "ECO route, extracted"
