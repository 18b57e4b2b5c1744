name,figure,value
fxdm,bench_latency_cycles,14
fxdm,bench_latency_spread_cycles,0
fxdm,bench_lost_blocks,0
fxdm,bench_throughput_mblocks_s,3199.7
fxdm,cell_area_um2,19672.1
fxdm,core_area_um2,61222
fxdm,die_area_um2,63508.1
fxdm,excepted_endpoints,428
fxdm,exceptions,11
fxdm,hold_slack_ns,0.008685
fxdm,max_delays_ns,4.705
fxdm,period_ns,0.941
fxdm,power_mw,154.437
fxdm,setup_slack_ns,0.060569
fxdm,synth_cells,114336
fxdm,timed_endpoints,109941
fxdm,wire_length_um,987533
