# STAGES
# From the RE port registers to the outcome bit at the mask port, one entry a pipeline
# stage with glob patterns for its registers. A pattern is matched against the register's
# name without bus indices and without the synthesis suffix, and flattening may keep the
# outer name of a port register, so both names are listed.
set stages {
    port        {u_ingress.port_data}
    scaling     {u_ingress.beat_i u_ingress.beat_q beat_i beat_q}
    despread    {u_lane?.despread_i u_lane?.despread_q u_lane?.received_i u_lane?.received_q u_lane?.rotated_i u_lane?.rotated_q
                 u_lane?.energy_select_i u_lane?.energy_select_q u_lane?.previous_select_i u_lane?.previous_select_q}
    products    {u_lane?.metric_rows u_lane?.energy_rows}
    sum         {u_lane?.metric_pair u_lane?.energy_pair}
    candidate   {u_lane?.metric_low u_lane?.metric_high u_lane?.energy_low u_lane?.energy_high
                 u_lane?.metric_high_carry u_lane?.energy_high_carry
                 u_lane?.metric_candidate u_lane?.energy_candidate}
    accumulate  {u_lane?.metric_half u_lane?.energy_half lane_metric lane_energy}
    threshold1  {u_lane?.scaled_sum u_lane?.scaled_carry}
    threshold2  {u_lane?.difference_generate u_lane?.difference_propagate u_lane?.difference_carry u_lane?.difference_top}
    compare     {u_lane?.compare_generate u_lane?.compare_propagate u_lane?.compare_carry u_lane?.compare_top}
    mask        {u_core_control.mask_outcome mask_outcome}
}

source flow/common.tcl

proc fail {message} {
    puts "check-stage-balance: FAIL, $message"
    exit 1
}

set database [setting_from_env DB $build_dir/final.odb]
set spef [setting_from_env SPEF ""]
set spread_limit [expr {0.2 * $clock_period_ps}]

# A file named by STAGES replaces the list above.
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
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# REGISTERS BY STAGE
set members [dict create]
foreach {stage patterns} $stages { dict set members $stage {} }
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" base
    regsub {(\[[^]]*\])+$} $base "" base
    foreach {stage patterns} $stages {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                dict lappend members $stage [$inst getName]
                break
            }
        }
    }
}
foreach {stage patterns} $stages {
    if {![llength [dict get $members $stage]]} { fail "stage $stage matches no register ($patterns)" }
}

# WORST DELAY OF EACH STAGE
# The delay runs from the launching register's clock pin to the D pin of the register
# that captures, so setup time and clock skew are left out.
puts [format "%-12s %9s %9s  %s" stage registers delay "worst path"]
set figures {}
set previous ""
foreach {stage patterns} $stages {
    set count [llength [dict get $members $stage]]
    if {$previous eq ""} {
        puts [format "%-12s %9d %9s" $stage $count -]
        set previous $stage
        continue
    }
    set from [lmap name [dict get $members $previous] { sta::find_instance $name }]
    set to [lmap name [dict get $members $stage] { sta::find_instance $name }]
    set worst -1
    set worst_path ""
    foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
        if {$delay > $worst} {
            set worst $delay
            set worst_path [get_full_name [$end pin]]
        }
    }
    if {$worst < 0} { fail "no path from stage $previous to stage $stage" }
    puts [format "%-12s %9d %9.1f  %s" $stage $count $worst $worst_path]
    lappend figures $worst
    set previous $stage
}

# VERDICT
set longest [tcl::mathfunc::max {*}$figures]
set shortest [tcl::mathfunc::min {*}$figures]
set figure [format "stages from %.1f to %.1f ps, spread %.1f ps (limit %.1f ps), parasitics %s" \
    $shortest $longest [expr {$longest - $shortest}] $spread_limit $parasitics]
if {$longest - $shortest > $spread_limit} { fail $figure }
puts "check-stage-balance: PASS, $figure"
