# Reports shared by the ECO stage's sessions.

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

# Worst delay of each stage of the outcome path (rows of stage_delays, flow/pipeline_stages.tcl)
# and their spread, appended to reports/FILE under a title.
proc report_stages {file title rows} {
    global build_dir clock_period_ps
    set out [open $build_dir/reports/$file a]
    puts $out $title
    set delays {}
    foreach row $rows {
        puts $out [format "  %-12s %9d %9.1f  %s" {*}[lrange $row 0 3]]
        lappend delays [lindex $row 2]
    }
    set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
    puts $out [format "  spread %.1f ps, limit %.1f ps" $spread [expr {0.2 * $clock_period_ps}]]
    close $out
    puts [exec tail -[expr {[llength $rows] + 2}] $build_dir/reports/$file]
}
