name,figure,value
fxdm,bench_latency_cycles,14
fxdm,bench_latency_spread_cycles,0
fxdm,bench_lost_blocks,0
fxdm,bench_throughput_mblocks_s,3199.4
fxdm,cell_area_um2,20533.2
fxdm,core_area_um2,64669.9
fxdm,die_area_um2,67021.3
fxdm,excepted_endpoints,450
fxdm,exceptions,11
fxdm,hold_slack_ns,0.006271
fxdm,max_delays_ns,3.764
fxdm,period_ns,0.941
fxdm,power_mw,88.0809
fxdm,setup_slack_ns,0.084934
fxdm,synth_cells,123634
fxdm,timed_endpoints,129582
fxdm,wire_length_um,1.10544e+06
fxdm_eco1,bench_latency_cycles,14
fxdm_eco1,bench_latency_spread_cycles,0
fxdm_eco1,bench_lost_blocks,0
fxdm_eco1,bench_throughput_mblocks_s,3199.4
fxdm_eco1,cell_area_um2,20355.2
fxdm_eco1,core_area_um2,64669.9
fxdm_eco1,die_area_um2,67021.3
fxdm_eco1,excepted_endpoints,464
fxdm_eco1,exceptions,11
fxdm_eco1,hold_slack_ns,0.005992
fxdm_eco1,max_delays_ns,3.764
fxdm_eco1,period_ns,0.941
fxdm_eco1,power_mw,87.8736
fxdm_eco1,setup_slack_ns,0.020157
fxdm_eco1,synth_cells,121859
fxdm_eco1,timed_endpoints,128046
fxdm_eco1,wire_length_um,1.11404e+06
