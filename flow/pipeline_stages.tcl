# PIPELINE STAGES OF THE OUTCOME PATH
# From the RE port registers to the outcome bit at the mask port, one entry a pipeline
# stage with glob patterns for its registers. A pattern is matched against the register's
# name without bus indices and without the synthesis suffix, and flattening may keep the
# outer name of a port register, so both names are listed. The stage-balance check
# (scripts/check_stage_balance.tcl) measures these stages, and the ECO stage (flow/eco.tcl)
# shortens the longest of them.
set pipeline_stages {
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

# Registers of each stage, a dict from stage to instance names. Stops on a stage that
# matches no register.
proc stage_registers {stages} {
    set members [dict create]
    foreach {stage patterns} $stages { dict set members $stage {} }
    foreach inst [[ord::get_db_block] getInsts] {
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
        if {![llength [dict get $members $stage]]} { error "stage $stage matches no register ($patterns)" }
    }
    return $members
}

# Worst delay into each stage after the first, from the launching register's clock pin to
# the D pin of the register that captures, so that setup time and clock skew are left out.
# Returns one list a stage: stage, registers, delay in ps, worst endpoint and its setup
# time in ps. Stops where a stage has no path from the stage before.
proc stage_delays {stages members} {
    # The clocks are ideal while the stages are measured, as the check reads them, so that
    # the arrivals count from the clock edge at the register and not from the clock port.
    set propagated [lsort -unique [lmap clock [all_clocks] {
        expr {[get_property $clock is_propagated] ? [get_full_name $clock] : [continue]}
    }]]
    if {[llength $propagated]} { unset_propagated_clock [get_clocks $propagated] }
    set result {}
    set previous ""
    foreach {stage patterns} $stages {
        if {$previous ne ""} {
            set from [lmap name [dict get $members $previous] { sta::find_instance $name }]
            set to [lmap name [dict get $members $stage] { sta::find_instance $name }]
            set worst -1
            set worst_pin ""
            set worst_setup 0.0
            foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
                set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
                if {$delay > $worst} {
                    set worst $delay
                    set worst_pin [get_full_name [$end pin]]
                    set worst_setup [sta::time_sta_ui [$end margin]]
                }
            }
            if {$worst < 0} { error "no path from stage $previous to stage $stage" }
            lappend result [list $stage [llength [dict get $members $stage]] $worst $worst_pin $worst_setup]
        }
        set previous $stage
    }
    if {[llength $propagated]} { set_propagated_clock [get_clocks $propagated] }
    return $result
}
