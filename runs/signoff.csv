name,figure,value
gossamer_lbt,bench_decode_cycles,1482
gossamer_lbt,bench_outcome_latency_cycles,10
gossamer_lbt,bench_workload_end_ns,33213
gossamer_lbt,bench_workload_start_ns,29.8
gossamer_lbt,cell_area_um2,19590.9
gossamer_lbt,core_area_um2,50655.1
gossamer_lbt,die_area_um2,52771.4
gossamer_lbt,excepted_endpoints,34390
gossamer_lbt,exceptions,16
gossamer_lbt,hold_slack_ns,0.005587
gossamer_lbt,max_delays_ns,5.9042
gossamer_lbt,period_ns,0.9042
gossamer_lbt,power_mw,74.4976
gossamer_lbt,setup_slack_ns,0.011107
gossamer_lbt,synth_cells,141119
gossamer_lbt,timed_endpoints,72808
gossamer_lbt,wire_length_um,1.18821e+06
