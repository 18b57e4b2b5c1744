name,figure,value
fxdm,bench_latency_cycles,14
fxdm,bench_latency_spread_cycles,0
fxdm,bench_lost_blocks,0
fxdm,bench_throughput_mblocks_s,3199.7
fxdm,cell_area_um2,20147
fxdm,core_area_um2,64669.9
fxdm,die_area_um2,67021.3
fxdm,excepted_endpoints,464
fxdm,exceptions,11
fxdm,hold_slack_ns,0.001842
fxdm,max_delays_ns,3.764
fxdm,period_ns,0.941
fxdm,power_mw,98.8264
fxdm,setup_slack_ns,0.056846
fxdm,synth_cells,120489
fxdm,timed_endpoints,127670
fxdm,wire_length_um,1.09342e+06
