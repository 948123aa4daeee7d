# CLOCKS
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name fab_clk -period 10000.0 [get_ports fab_clk]
set_clock_uncertainty -setup 27.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10.0 [get_clocks core_clk]
set_clock_uncertainty -setup 75.0 [get_clocks fab_clk]
set_clock_uncertainty -hold 10.0 [get_clocks fab_clk]

# TEST CONTROLS
# Shift mode selects the scan inputs of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode drives the reset from core_rst_n and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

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

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2000.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max 2000.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out

set re_inputs [get_ports {re_valid re_first re_last re_data[*]}]
set_input_delay {*}$outside -max 360.0 $re_inputs
set_input_delay {*}$outside -min 0.0 $re_inputs
set core_outputs [get_ports {re_ready mask_outcome_valid mask_outcome[*] mask_valid mask_from_dci mask_rb[*] dci_valid dci_candidate[*] dci_payload[*]}]
set_output_delay {*}$outside -max 450.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# FAB_CLK INTERFACE
set outside [at_mean_arrival fab_clk]

set_input_delay {*}$outside -max 2000.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 2000.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$outside -max 1000.0 $fab_inputs
set_input_delay {*}$outside -min 0.0 $fab_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$outside -max 1100.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# CROSSINGS
# Synchroniser first stages and macro inputs still see the other clock while shifting, and one core period bounds them.
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Those captures are synchronised or discarded, so they have no hold relation across the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Synchroniser first stages and macro inputs still see the other clock while shifting, and one core period bounds them.
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Those captures are synchronised or discarded, so they have no hold relation across the clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESET
# In test mode core_rst_n drives the reset directly as well as setting the synchroniser, and it stays asynchronous to both clocks.
# The tester changes it only between shift bursts and holds it for whole shift cycles, so half the 10 ns shift period bounds it.
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports core_rst_n]
# The tester holds core_rst_n steady around capture edges, so no removal or hold check is made against the port.
set_false_path -hold -from [get_ports core_rst_n]
