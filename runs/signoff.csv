name,figure,value
fxdm,bench_latency_cycles,14
fxdm,bench_latency_spread_cycles,0
fxdm,bench_lost_blocks,0
fxdm,bench_throughput_mblocks_s,3199.7
fxdm,cell_area_um2,21950.7
fxdm,core_area_um2,67417.9
fxdm,die_area_um2,69816
fxdm,excepted_endpoints,428
fxdm,exceptions,11
fxdm,hold_slack_ns,0.009113
fxdm,max_delays_ns,3.764
fxdm,period_ns,0.941
fxdm,power_mw,160.139
fxdm,setup_slack_ns,0.120664
fxdm,synth_cells,130172
fxdm,timed_endpoints,123021
fxdm,wire_length_um,1.05999e+06
