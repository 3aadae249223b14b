name,figure,value
sac_slice,bench_alternating_mpps,1000
sac_slice,bench_cycles,5220
sac_slice,bench_hit_latency_cycles,11
sac_slice,bench_hot_sa_mpps,1000
sac_slice,bench_lookup_mpps,756.2
sac_slice,bench_mbist_end_ns,4454
sac_slice,bench_mbist_start_ns,1194
sac_slice,cell_area_um2,3440.08
sac_slice,core_area_um2,12144
sac_slice,die_area_um2,12221
sac_slice,excepted_endpoints,8
sac_slice,exceptions,10
sac_slice,hold_slack_ns,0.009984
sac_slice,period_ns,1
sac_slice,power_mw,51.0022
sac_slice,setup_slack_ns,0.052582
sac_slice,synth_cells,17865
sac_slice,timed_endpoints,54558
sac_slice,wire_length_um,228915
sac_top,bench_alternating_mpps,1000
sac_top,bench_cycles,5220
sac_top,bench_hit_latency_cycles,11
sac_top,bench_hot_sa_mpps,1000
sac_top,bench_lookup_mpps,756.2
sac_top,bench_mbist_end_ns,4454
sac_top,bench_mbist_start_ns,1194
sac_top,cell_area_um2,10784.1
sac_top,core_area_um2,90180.2
sac_top,die_area_um2,90180.2
sac_top,excepted_endpoints,1986
sac_top,exceptions,26
sac_top,hold_slack_ns,0.001204
sac_top,max_delays_ns,1
sac_top,period_ns,1
sac_top,power_mw,226.906
sac_top,setup_slack_ns,0.027694
sac_top,synth_cells,48376
sac_top,timed_endpoints,169192
sac_top,wire_length_um,1.27329e+06
sac_top-eco1,bench_alternating_mpps,1000
sac_top-eco1,bench_cycles,5220
sac_top-eco1,bench_hit_latency_cycles,11
sac_top-eco1,bench_hot_sa_mpps,1000
sac_top-eco1,bench_lookup_mpps,756.2
sac_top-eco1,bench_mbist_end_ns,4454
sac_top-eco1,bench_mbist_start_ns,1194
sac_top-eco1,cell_area_um2,10405.6
sac_top-eco1,core_area_um2,90180.2
sac_top-eco1,die_area_um2,90180.2
sac_top-eco1,excepted_endpoints,1902
sac_top-eco1,exceptions,26
sac_top-eco1,hold_slack_ns,0.001587
sac_top-eco1,max_delays_ns,1
sac_top-eco1,period_ns,1
sac_top-eco1,power_mw,226.031
sac_top-eco1,setup_slack_ns,0.026638
sac_top-eco1,synth_cells,47002
sac_top-eco1,timed_endpoints,167580
sac_top-eco1,wire_length_um,1.20431e+06
