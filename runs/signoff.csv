name,figure,value
rll_link,bench_cycles,23330
rll_link,bench_data_flits_per_kclk,941
rll_link,bench_data_flits_per_kclk_half,470
rll_link,bench_data_flits_per_kclk_one_class,941
rll_link,bench_data_flits_per_kclk_quarter,235
rll_link,bench_nak_replay_clocks,7
rll_link,bench_nak_replay_half_loaded_clocks,8
rll_link,bench_nak_replay_quarter_loaded_clocks,8
rll_link,bench_tx_latency_clocks,5
rll_link,bench_window_end_ns,22314
rll_link,bench_window_start_ns,2314
rll_link,cell_area_um2,3063.2
rll_link,core_area_um2,8059.1
rll_link,die_area_um2,8458.59
rll_link,excepted_endpoints,0
rll_link,exceptions,4
rll_link,hold_slack_ns,0.019072
rll_link,period_ns,1
rll_link,power_mw,57.5089
rll_link,setup_slack_ns,0.091204
rll_link,synth_cells,13836
rll_link,timed_endpoints,18492
rll_link,wire_length_um,140161
rll_top,bench_data_flits_per_kclk,950
rll_top,bench_nak_replay_clocks,7
rll_top,bench_tx_latency_clocks,5
rll_top,bench_workload_end_ns,6881.5
rll_top,bench_workload_start_ns,2881.5
rll_top,cell_area_um2,4108.91
rll_top,core_area_um2,79927.3
rll_top,die_area_um2,81821.1
rll_top,excepted_endpoints,284
rll_top,exceptions,12
rll_top,hold_slack_ns,0.002873
rll_top,max_delays_ns,1
rll_top,period_ns,1
rll_top,power_mw,356.128
rll_top,setup_slack_ns,0.044642
rll_top,synth_cells,17081
rll_top,timed_endpoints,30281
rll_top,wire_length_um,410117
