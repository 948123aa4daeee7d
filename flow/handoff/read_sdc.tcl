source flow/handoff/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $handoff_dir/${mode}_$corner.sdc

# STANDING ALONE
set input [open $sdc]
set text [read $input]
close $input
if {[regexp -line {(^|[;\[\{])\s*source\s.*$} $text line]} {
    error "$sdc sources another file: [string trim $line]"
}

foreach library [concat [cell_libraries $corner] $macro_libs] {
    read_liberty $library
}
read_verilog $handoff_dir/$design_top.v
link_design $design_top

# Warnings go to the report, not to Tcl, so they are caught from there.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} { error "$sdc: $message" }
if {[regexp -line {^Warning.*$} $report warning]} { error "$sdc: $warning" }

# Sign-off times recovery, removal and clock gating checks as well.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $handoff_dir/$design_top.spef

# UNCONSTRAINED
# check_setup also names an input or endpoint whose paths set_max_delay bounds, and a pin
# that the mode's constants keep from every path. Neither is a finding.
proc bounded {name direction} {
    set pin [get_pins -quiet $name]
    set held {}
    if {$pin ne ""} {
        set held [concat $pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]]
    } else {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} { return 0 }
    foreach path [find_timing_paths $direction $pin -path_delay max] {
        if {![$path is_unconstrained]} { return 1 }
    }
    if {$direction eq "-to"} {
        foreach held_pin $held {
            if {[sta::pin_sim_logic_value $held_pin] in {0 1}} { return 1 }
        }
    }
    return 0
}

set named 0
set findings {}
foreach {kind flags} {
    "input without delay" {1 0 0 0 0 0 0}
    "output without delay" {0 1 0 0 0 0 0}
    "register with several clocks" {0 0 1 0 0 0 0}
    "register without clock" {0 0 0 1 0 0 0}
    "unconstrained endpoint" {0 0 0 0 1 0 0}
    "loop" {0 0 0 0 0 1 0}
    "generated clock" {0 0 0 0 0 0 1}
} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            incr named
            if {[llength $findings] >= 20} continue
            if {$kind eq "input without delay" && [bounded $name -from]} continue
            if {$kind eq "unconstrained endpoint" && [bounded $name -to]} continue
            lappend findings "$kind $name"
        }
    }
}
if {[llength $findings]} {
    puts [join $findings \n]
    error "$sdc leaves pins unconstrained: check_setup names $named, and the first [llength $findings] not bounded are above"
}

# WORST SLACK
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $ends]} { error "$sdc times no $check path" }
    set end [lindex $ends 0]
    puts [format "read-back %s %s %s %+.2f ps, %s to %s" $mode $corner $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
