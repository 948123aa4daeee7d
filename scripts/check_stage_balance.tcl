source flow/common.tcl
source flow/pipeline_stages.tcl

proc fail {message} {
    puts "check-stage-balance: FAIL, $message"
    exit 1
}

set database [setting_from_env DB $build_dir/final.odb]
set spef [setting_from_env SPEF ""]
set spread_limit [expr {0.2 * $clock_period_ps}]

# The stage list is flow/pipeline_stages.tcl's; a file named by STAGES replaces it.
set stages $pipeline_stages
if {[info exists ::env(STAGES)]} {
    if {[catch {set stages [exec cat $::env(STAGES)]}]} { fail "cannot read the stage list $::env(STAGES)" }
}

if {![file exists $database]} { fail "no database $database" }
if {[catch {open_design $database SS} message]} { fail "cannot read $database: $message" }
set_layer_parasitics
read_sdc $func_sdc
set block [ord::get_db_block]

# PARASITICS
# Extracted parasitics when given, wires of a routed database next, the placement's
# estimate otherwise.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
    set parasitics "from [file tail $spef]"
} elseif {$routed} {
    # Extraction alone leaves the timing graph without the wires: they reach it through a
    # SPEF written and read back. Until this was found, the check read routed databases
    # without their wires' parasitics (full-6 and full-7: spread 183.8 ps, against 223.8 ps
    # with them).
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set extracted [file join [setting_from_env TMPDIR /tmp] stage_balance_[pid].spef]
    write_spef $extracted
    if {[catch {read_spef $extracted} message]} { fail "cannot read the extracted parasitics: $message" }
    file delete $extracted
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# REGISTERS AND WORST DELAY OF EACH STAGE
if {[catch {set members [stage_registers $stages]} message]} { fail $message }
if {[catch {set rows [stage_delays $stages $members]} message]} { fail $message }
puts [format "%-12s %9s %9s  %s" stage registers delay "worst path"]
set first [lindex $stages 0]
puts [format "%-12s %9d %9s" $first [llength [dict get $members $first]] -]
set figures {}
foreach row $rows {
    lassign $row stage count worst worst_path
    puts [format "%-12s %9d %9.1f  %s" $stage $count $worst $worst_path]
    lappend figures $worst
}

# VERDICT
set longest [tcl::mathfunc::max {*}$figures]
set shortest [tcl::mathfunc::min {*}$figures]
set figure [format "stages from %.1f to %.1f ps, spread %.1f ps (limit %.1f ps), parasitics %s" \
    $shortest $longest [expr {$longest - $shortest}] $spread_limit $parasitics]
if {$longest - $shortest > $spread_limit} { fail $figure }
puts "check-stage-balance: PASS, $figure"
