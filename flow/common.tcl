source flow/settings.tcl
suppress_message STA 1212
set_thread_count $threads
file mkdir $build_dir/reports

# Loads libraries for the given corners, then the netlist or a checkpoint.
proc open_design {source stage_corners} {
    global tech_lef cell_lefs macro_lefs macro_libs design_top

    if {[llength $stage_corners] > 1} {
        define_corners {*}$stage_corners
        foreach corner $stage_corners {
            foreach library [concat [cell_libraries $corner] $macro_libs] {
                read_liberty -corner $corner $library
            }
        }
    } else {
        foreach library [concat [cell_libraries [lindex $stage_corners 0]] $macro_libs] {
            read_liberty $library
        }
    }

    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_verilog $source
        link_design $design_top
    }
}

# Routing layers, their global-route adjustments and the cells' padding, for every stage
# that places or routes.
proc set_routing_rules {} {
    global signal_layers clock_layers layer_adjustments cell_padding_sites
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
}

# The platform's RC, plus M8 and M9, which it leaves without resistance.
proc set_layer_parasitics {} {
    global rc_script layer_resistance layer_capacitance
    source $rc_script
    dict for {layer resistance} $layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [dict get $layer_capacitance $layer]
    }
}

# The flow's constraints: the functional SDC with scan_en and test_mode left free.
proc read_flow_constraints {} {
    global func_sdc
    set ::flow_test_free 1
    read_sdc $func_sdc
}

proc write_checkpoint {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Worst and total negative slack of one clock's path group, in ps.
proc clock_slack {clock side} {
    set worst 1e9
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [sta::time_sta_ui [$path slack]]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    if {$worst == 1e9} {
        set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
        set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0.0}]
    }
    return [list $worst $total]
}

proc report_slack {file title} {
    global build_dir
    set out [open $build_dir/reports/$file a]
    puts $out $title
    foreach clock {core_clk fab_clk} {
        lassign [clock_slack $clock max] setup_worst setup_total
        lassign [clock_slack $clock min] hold_worst hold_total
        puts $out [format "  %-8s setup wns %8.1f ps tns %10.1f ps   hold wns %8.1f ps tns %10.1f ps" \
            $clock $setup_worst $setup_total $hold_worst $hold_total]
    }
    close $out
    puts [exec tail -3 $build_dir/reports/$file]
}

# Standard cells by threshold flavour; SLVT must stay within its share.
proc report_flavours {file} {
    global build_dir vt_flavours vt_suffix slvt_cell_share
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> suffix]} continue
        dict incr counts $suffix
        incr total
    }
    set out [open $build_dir/reports/$file w]
    foreach vt $vt_flavours {
        set count [expr {[dict exists $counts [dict get $vt_suffix $vt]] ? [dict get $counts [dict get $vt_suffix $vt]] : 0}]
        puts $out [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
        dict set shares $vt [expr {double($count) / $total}]
    }
    puts $out [format "%-6s %8d" total $total]
    close $out
    puts [exec cat $build_dir/reports/$file]
    if {[dict get $shares SLVT] > $slvt_cell_share} {
        error "SLVT cells are over [expr {100 * $slvt_cell_share}]% of the standard cells"
    }
}

# Swaps SLVT cells with the most slack to LVT until SLVT is back under its share.
proc recover_slvt {margin_ps} {
    global slvt_cell_share
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} { incr cells }
    }
    set candidates {}
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend candidates [list $slack $cell]
    }
    set excess [expr {[llength $candidates] - int($slvt_cell_share * 0.98 * $cells)}]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        lassign $entry slack cell
        if {$swapped >= $excess || $slack < $margin_ps} break
        replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] _L]
        incr swapped
    }
    puts "recover_slvt: $swapped of [llength $candidates] SLVT cells swapped to LVT"
}

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    return [clock_root_net [$iterm getNet]]
}

proc clock_root_net {net} {
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach term [$cell getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}
