name,figure,value
lre,bench_access_first_copy_latency_max,12
lre,bench_access_first_copy_latency_min,11
lre,bench_copy_rate,2
lre,bench_cycles,1128
lre,bench_first_copy_latency_max,11
lre,bench_first_copy_latency_min,11
lre,bench_stream_end_ns,18536.7
lre,bench_stream_start_ns,17510
lre,cell_area_um2,5832.35
lre,core_area_um2,35015.3
lre,die_area_um2,36657.6
lre,excepted_endpoints,340
lre,exceptions,13
lre,first_copy_latency_spread,0
lre,hold_slack_ns,0.012642
lre,max_delays_ns,0.909
lre,period_ns,0.909
lre,power_mw,29.8237
lre,setup_slack_ns,0.096847
lre,synth_cells,29364
lre,timed_endpoints,36259
lre,wire_length_um,476490
lre_1250,bench_access_first_copy_latency_max,12
lre_1250,bench_access_first_copy_latency_min,11
lre_1250,bench_copy_rate,2
lre_1250,bench_cycles,1129
lre_1250,bench_first_copy_latency_max,11
lre_1250,bench_first_copy_latency_min,11
lre_1250,bench_stream_end_ns,18403.2
lre_1250,bench_stream_start_ns,17500
lre_1250,cell_area_um2,5863.04
lre_1250,core_area_um2,35015.3
lre_1250,die_area_um2,36657.6
lre_1250,excepted_endpoints,340
lre_1250,exceptions,13
lre_1250,first_copy_latency_spread,0
lre_1250,hold_slack_ns,0.011877
lre_1250,max_delays_ns,0.8
lre_1250,period_ns,0.8
lre_1250,power_mw,33.8752
lre_1250,setup_slack_ns,0.071694
lre_1250,synth_cells,29038
lre_1250,timed_endpoints,36259
lre_1250,wire_length_um,473135
lre_compact,bench_access_first_copy_latency_max,12
lre_compact,bench_access_first_copy_latency_min,11
lre_compact,bench_copy_rate,2
lre_compact,bench_cycles,1128
lre_compact,bench_first_copy_latency_max,11
lre_compact,bench_first_copy_latency_min,11
lre_compact,bench_stream_end_ns,18536.7
lre_compact,bench_stream_start_ns,17510
lre_compact,cell_area_um2,5786.77
lre_compact,core_area_um2,28156.9
lre_compact,die_area_um2,29631.2
lre_compact,excepted_endpoints,340
lre_compact,exceptions,13
lre_compact,first_copy_latency_spread,0
lre_compact,hold_slack_ns,0.013036
lre_compact,max_delays_ns,0.909
lre_compact,period_ns,0.909
lre_compact,power_mw,29.8174
lre_compact,setup_slack_ns,0.025599
lre_compact,synth_cells,29364
lre_compact,timed_endpoints,36259
lre_compact,wire_length_um,450418
lre_eco,bench_access_first_copy_latency_max,12
lre_eco,bench_access_first_copy_latency_min,11
lre_eco,bench_copy_rate,2
lre_eco,bench_cycles,1128
lre_eco,bench_first_copy_latency_max,11
lre_eco,bench_first_copy_latency_min,11
lre_eco,bench_stream_end_ns,18536.7
lre_eco,bench_stream_start_ns,17510
lre_eco,cell_area_um2,5832.35
lre_eco,core_area_um2,35015.3
lre_eco,die_area_um2,36657.6
lre_eco,excepted_endpoints,340
lre_eco,exceptions,13
lre_eco,first_copy_latency_spread,0
lre_eco,hold_slack_ns,0.013071
lre_eco,max_delays_ns,0.909
lre_eco,period_ns,0.909
lre_eco,power_mw,29.8606
lre_eco,setup_slack_ns,0.087182
lre_eco,synth_cells,29364
lre_eco,timed_endpoints,36259
lre_eco,wire_length_um,476490
