# DESIGN
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design_top [setting_from_env DESIGN_TOP gossamer_lbt]
set build_dir [setting_from_env BUILD_DIR build/gossamer_lbt]
set threads [setting_from_env THREADS 8]
set func_sdc constraints/func.sdc
set pin_order_file constraints/pin_order.txt

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set vt_flavours {LVT RVT SLVT}            ;# the first gives flops, ties and clock buffers
set vt_suffix {LVT L RVT R SLVT SL}
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/ $master .lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/ $master .lib }]
set corners {SS TT FF}
set rc_script $platform_dir/setRC.tcl

proc cell_libraries {corner} {
    global lib_dir vt_flavours
    set files {}
    foreach vt $vt_flavours {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc primary_cell {name} {
    global vt_flavours vt_suffix
    return ${name}_ASAP7_75t_[dict get $vt_suffix [lindex $vt_flavours 0]]
}

# SYNTHESIS
set clock_period_ps 904.2
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_driver BUFx2
set abc_load_ff 3.898
set slvt_cell_share 0.25

# Cells without a scan twin, cells that congest, and latches stay out of mapping.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL* SDFL* ICG*}
set synth_dont_use [concat $dont_use_common {SDF* DFFASR*}]
set repair_dont_use [concat $dont_use_common {DFFASR* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}]

# FLOORPLAN
set core_utilization 0.54
set frozen_core_width 333.828               ;# um, at RTL freeze (commit 2c6a95e)
set frozen_core_height 151.740
set core_aspect 2.2
set core_margin 2.16                      ;# die edge to core, in um
set macro_halo 2.16
set back_gap 2.16                         ;# between two macros back to back
set llr_channel 20.0
set bank_channel 5.0                      ;# RE0 pins face RE1's back across it
set demap_channel_min 12.5
set regfile_gap 10.0                      ;# above LLR3
set north_pin_layer M5
set west_pin_layer M4
set pin_depth 0.24

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 30

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set power_layers {M8 M9}
set m9_width 0.8
set m9_spacing 0.4
set m9_pitch 6.0                          ;# a full pair crosses every channel 8 um wide
set m8_width 1.6
set m8_spacing 1.6
set m8_pitch 10.0
set regfile_master fakeregfile_64x64        ;# its own grid, without M8 straps
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set layer_resistance {M8 8.4e-3 M9 8.9e-3}
set layer_capacitance {M8 1.4e-1 M9 1.4e-1}

# SCAN
set scan_chains_core 7
set scan_chain_fab 7
set scan_band 10.0                         ;# serpentine band width for stitching, in um

# PLACEMENT
set place_density 0.60
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# Global-route capacity held back on each layer. M2 and M3 carry the cells' pin access,
# which the global router does not see: full-4 had no overflow, yet the router left 6,300
# violations on M2 and 2,200 on M3 in the decoder, where signal pins stand densest.
set layer_adjustments {M2 0.50 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# Sites kept free on each side of every cell, for the M2 line ends of pin access (M2
# end-of-line keep-out was the largest group left after routing in full-4, 4,065 markers).
set cell_padding_sites [setting_from_env CELL_PADDING 1]
set routability_driven_placement [setting_from_env ROUTABILITY_DRIVEN 1]
set timing_driven_placement 1
set setup_margin_ps 0
set place_repair_passes 5
# Setup repair works on the worst endpoint alone, for a bounded number of moves. Over all
# of the 5,000 to 12,000 failing endpoints it had not finished its first pass in 40 minutes.
set repair_tns_percent 0
set repair_iterations 400
set wns_target_ps -45
set slvt_recovery_margin_ps 60

# CLOCK TREE
set clock_buffers {BUFx4 BUFx8 BUFx12}
set clock_wire_layer M5
set clock_cluster_diameter 25              ;# um
set hold_margin_ps 10
set hold_buffer_percent 40

# ROUTING
set router_iterations 64
