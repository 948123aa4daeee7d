# CLOCKS
create_clock -name core_clk -period 904.2 [get_ports core_clk]
create_clock -name fab_clk -period 2500.0 [get_ports fab_clk]
set_clock_uncertainty -setup 27.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]
set_clock_uncertainty -setup 75.0 [get_clocks fab_clk]
set_clock_uncertainty -hold 10.0 [get_clocks fab_clk]

# TEST CONTROLS
# The flow leaves scan_en and test_mode free (flow_test_free) so that shift paths get hold repair.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
    # Functional mode keeps the scan muxes on their data inputs.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode takes the reset from the synchroniser and lets the clock gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

source /opt/signoff/sdc.tcl

# CORE_CLK INTERFACES
set outside [at_mean_arrival core_clk]

set re_inputs [get_ports {re_valid re_first re_last re_data[*]}]
set_input_delay {*}$outside -max 360.0 $re_inputs
set_input_delay {*}$outside -min 0.0 $re_inputs
set_output_delay {*}$outside -max 360.0 [get_ports re_ready]
set_output_delay {*}$outside -min 0.0 [get_ports re_ready]

set mask_outputs [get_ports {mask_outcome_valid mask_outcome[*] mask_valid mask_from_dci mask_rb[*]}]
set_output_delay {*}$outside -max 400.0 $mask_outputs
set_output_delay {*}$outside -min 0.0 $mask_outputs

set dci_outputs [get_ports {dci_valid dci_candidate[*] dci_payload[*]}]
set_output_delay {*}$outside -max 450.0 $dci_outputs
set_output_delay {*}$outside -min 0.0 $dci_outputs

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 450.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max 450.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

if {[info exists ::flow_test_free] && $::flow_test_free} {
    set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}

# FAB_CLK INTERFACE
set outside [at_mean_arrival fab_clk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -max 1000.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$outside -max 1100.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# HRESETn is released on a fab_clk edge, so it is timed as an ordinary fab_clk input.
set_input_delay {*}$outside -max 1000.0 [get_ports fab_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports fab_rst_n]

set_input_delay {*}$outside -max 1000.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 1100.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

if {[info exists ::flow_test_free] && $::flow_test_free} {
    set_input_delay {*}$outside -max 0.0 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_en test_mode}]
    # scan_en is timed in one cycle. Its own buffer tree met that on full-4's cloned database
    # after the clock tree, +171.8 ps at SS on placement parasitics.
    # test_mode is a static mode select that changes only on test entry and exit, and it is
    # given four cycles. Behind its tree, the reset multiplexers drive the synchronous
    # resets of whole units, and that path misses one cycle by 201.4 ps at SS. The testbench
    # checks the rule at every change: test_mode changes only while core_rst_n has held the
    # core in reset for two core_clk edges, and the reset stays for four edges after
    # (make bench-test-mode-bad shows the check failing). Hold stays on the launch edge.
    set_multicycle_path -setup 4 -from [get_ports test_mode]
    set_multicycle_path -hold 3 -from [get_ports test_mode]
    # Each domain times the test controls against its own clock, so the copies that cross
    # to the other clock would only meet the crossing bound and are cut.
    set_false_path -from [get_clocks fab_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
    set_false_path -from [get_clocks core_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks fab_clk]
}

# CROSSINGS
# Core to fabric paths end at sync_2ff first stages or at data held behind a synchronised handshake, so one core period bounds them.
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Held handshake data and synchroniser inputs have no hold relation to the fabric clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Fabric to core paths end at sync_2ff first stages or at held configuration words, so one core period bounds them.
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Held configuration words and synchroniser inputs have no hold relation to the core clock.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESET
# core_rst_n sets the reset synchroniser without a clock, so one core period bounds it.
set_max_delay -ignore_clock_latency 904.2 -from [get_ports core_rst_n] \
    -to [get_pins {u_reset_sync.u_stage1/SETN u_reset_sync.u_stage2/SETN}]
if {[info exists ::flow_test_free] && $::flow_test_free} {
    # With test_mode free the flow also sees the test-mode bypass, which has the shift-mode bound.
    set_max_delay -ignore_clock_latency 5000.0 -from [get_ports core_rst_n]
}
# The synchroniser stages absorb the release, so removal is not checked against the port.
set_false_path -hold -from [get_ports core_rst_n]
