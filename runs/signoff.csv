name,figure,value
lhe_partition,bench_completion_latency_cycles,13
lhe_partition,bench_link_events_per_kcycle,1700
lhe_partition,bench_mbist_cycles,5133
lhe_partition,cell_area_um2,13080.4
lhe_partition,core_area_um2,38457.1
lhe_partition,die_area_um2,38897.1
lhe_partition,excepted_endpoints,0
lhe_partition,exceptions,6
lhe_partition,hold_slack_ns,0.009091
lhe_partition,period_ns,0.714
lhe_partition,power_mw,262.573
lhe_partition,setup_slack_ns,0.005911
lhe_partition,synth_cells,75008
lhe_partition,timed_endpoints,139244
lhe_partition,wire_length_um,747171
lhe_partition_eco,bench_completion_latency_cycles,13
lhe_partition_eco,bench_link_events_per_kcycle,1700
lhe_partition_eco,bench_mbist_cycles,5164
lhe_partition_eco,cell_area_um2,13085.9
lhe_partition_eco,core_area_um2,38457.1
lhe_partition_eco,die_area_um2,38897.1
lhe_partition_eco,excepted_endpoints,0
lhe_partition_eco,exceptions,6
lhe_partition_eco,hold_slack_ns,0.009091
lhe_partition_eco,period_ns,0.714
lhe_partition_eco,power_mw,262.577
lhe_partition_eco,setup_slack_ns,0.006036
lhe_partition_eco,synth_cells,74839
lhe_partition_eco,timed_endpoints,139244
lhe_partition_eco,wire_length_um,750130
lhe_top,bench_completion_latency_cycles,13
lhe_top,bench_link_events_per_kcycle,1700
lhe_top,bench_mbist_cycles,5133
lhe_top,cell_area_um2,4091.99
lhe_top,core_area_um2,275063
lhe_top,die_area_um2,283509
lhe_top,excepted_endpoints,1072
lhe_top,exceptions,19
lhe_top,hold_slack_ns,0.005648
lhe_top,max_delays_ns,0.714
lhe_top,multicycles,3
lhe_top,period_ns,0.714
lhe_top,power_mw,1076.97
lhe_top,setup_slack_ns,0.010149
lhe_top,synth_cells,16298
lhe_top,timed_endpoints,49144
lhe_top,wire_length_um,616765
lhe_top_eco,bench_completion_latency_cycles,13
lhe_top_eco,bench_link_events_per_kcycle,1700
lhe_top_eco,bench_mbist_cycles,5164
lhe_top_eco,cell_area_um2,4211.1
lhe_top_eco,core_area_um2,275063
lhe_top_eco,die_area_um2,283509
lhe_top_eco,excepted_endpoints,1896
lhe_top_eco,exceptions,21
lhe_top_eco,hold_slack_ns,0.005927
lhe_top_eco,max_delays_ns,0.714
lhe_top_eco,multicycles,3
lhe_top_eco,period_ns,0.714
lhe_top_eco,power_mw,1077.23
lhe_top_eco,setup_slack_ns,0.011007
lhe_top_eco,synth_cells,16914
lhe_top_eco,timed_endpoints,50400
lhe_top_eco,wire_length_um,620683
