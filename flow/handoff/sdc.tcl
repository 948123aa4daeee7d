source flow/common.tcl
source flow/handoff/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set source_sdc constraints/$mode.sdc
set helper /opt/signoff/sdc.tcl

open_design $handoff_dir/$design_top.v $corner
read_spef $handoff_dir/$design_top.spef

# MODE AS SIGN-OFF READS IT
# The helper loaded, the tree taken as built and no flow variable set.
source $helper
set ::clock_tree_built 1
read_sdc $source_sdc

# HELD-OPEN CLOCK GATES
# Where the mode holds an input of a kit clock gate at 1, OpenSTA lets only the falling
# edge through the gate with the kit's Liberty, so the hand-off sets those inputs to don't
# care. The sign-off command mends its own copy of the cell instead, with the same result.
set held_open {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_open [get_full_name $pin] }
}
if {[llength $held_open]} { set_logic_dc [get_pins $held_open] }

# REFERENCES
# Early or late latency of a rising edge at a pin, in ps.
proc rise_arrival {pin clock side} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { return [sta::time_sta_ui $time] }
    }
    error "$clock reaches [get_full_name $pin] with no rising edge"
}

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} { error "$clock has no propagated arrival at $corner" }
    set pin [lindex $words 3]
    dict set references $clock [dict create pin [get_full_name $pin] mean [mean_clock_arrival $clock] \
        min [rise_arrival $pin $clock min] max [rise_arrival $pin $clock max]]
    puts [format "%s at %s: %s, early %.2f ps, late %.2f ps, mean %.2f ps" $clock $corner [get_full_name $pin] \
        [dict get $references $clock min] [dict get $references $clock max] [dict get $references $clock mean]]
}

# TRANSCRIPTION
# Constraints go over line by line. Flow branches are taken as sign-off takes them, and
# a port delay that counted from a reference pin counts from that pin's arrival instead.
set flow_branch [interp create -safe]

proc transcribe {text} {
    global helper corner references held_open flow_branch
    set lines {}
    set comments {}
    set command ""
    set bases {}
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend comments $line
            continue
        }
        append command $line
        if {[string index $line end] eq "\\" || ![info complete $command]} {
            append command \n
            continue
        }
        set raw $command
        set trimmed [string trim $command]
        set command ""

        if {[regexp {^if\s} $trimmed] && [string match *flow_test_free* $trimmed]} {
            if {[catch { llength $trimmed } words] || $words != 3} { error "unparsed flow branch: $trimmed" }
            lassign $trimmed -> condition body
            set above [llength $comments]
            while {$above > 0 && [regexp {^\s*#.*[a-z]} [lindex $comments $above-1]]} { incr above -1 }
            if {[string match *flow_test_free* [lrange $comments $above end]]} {
                set comments [lrange $comments 0 $above-1]
            }
            lappend lines {*}$comments
            set comments {}
            if {[$flow_branch eval [list expr $condition]]} {
                lappend lines {*}[transcribe [regsub -all -line {^    } [string trim $body \n] {}]]
            }
            continue
        }
        lappend lines {*}$comments
        set comments {}

        if {[regexp {^source\s+(\S+)$} $trimmed -> file]} {
            if {$file ne $helper} { error "unparsed source of $file" }
            lappend lines "# CLOCK TREE" \
                "# The tree is built, so the clocks are propagated. Each port delay below is the budget" \
                "# outside the block plus (inputs) or minus (outputs) the clock's arrival at one register" \
                "# clock pin, the one nearest the clock's mean arrival at the block's registers at $corner:" \
                "# its early arrival in -min and its late arrival in -max." \
                "set_propagated_clock \[get_clocks {[dict keys $references]}\]"
            if {[llength $held_open]} {
                lappend lines "# The mode holds these clock gate enables at 1. With the kit's Liberty, OpenSTA would then" \
                    "# pass only the falling clock edge through the gates, and the registers behind them would" \
                    "# lose their clock, so the enables are set to don't care." \
                    "set_logic_dc \[get_pins {$held_open}\]"
            }
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> variable clock]} {
            dict set bases $variable $clock
            set reference [dict get $references $clock]
            lappend lines [format "# %s reaches %s %.2f ps early and %.2f ps late" $clock \
                    [dict get $reference pin] [dict get $reference min] [dict get $reference max]] \
                [format "# at %s, nearest its mean arrival over the block's registers, %.2f ps." $corner [dict get $reference mean]]
        } elseif {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) (-add_delay )?-(max|min) ([0-9.]+) (.*)$} $trimmed \
                -> name direction variable add side value objects]} {
            if {![dict exists $bases $variable]} { error "unparsed delay: $trimmed" }
            set clock [dict get $bases $variable]
            set arrival [dict get $references $clock $side]
            set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            lappend lines [format "%s -clock %s %s-%s %.2f %s" $name $clock $add $side $delay $objects]
        } elseif {[regexp {mean_arrival|clock_arrival|flow_test_free|\{\*\}\$|(^|[;\[\{]\s*)source\s} $trimmed]} {
            error "unparsed line: $trimmed"
        } else {
            lappend lines $raw
        }
    }
    lappend lines {*}$comments
    return $lines
}

set input [open $source_sdc]
set text [read $input]
close $input
set lines {}
foreach line [transcribe [string trimright $text \n]] {
    if {$line eq "" && [lindex $lines end] eq ""} continue
    lappend lines $line
}

set output_sdc $handoff_dir/${mode}_$corner.sdc
set output [open $output_sdc w]
puts $output "# Generated by flow/handoff/sdc.tcl from $source_sdc and the $corner timing of the hand-off netlist and SPEF."
puts $output ""
puts $output [join $lines \n]
close $output
puts "$output_sdc: [llength $lines] lines"
