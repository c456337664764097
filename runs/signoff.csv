name,figure,value
cpe_slice,beats_per_cycle,1
cpe_slice,bench_lanes,36
cpe_slice,bench_latency_cycles,22
cpe_slice,bench_symbols_per_cycle,36
cpe_slice,cell_area_um2,7963.93
cpe_slice,core_area_um2,20656.9
cpe_slice,die_area_um2,21289.1
cpe_slice,excepted_endpoints,0
cpe_slice,exceptions,2
cpe_slice,hold_slack_ns,0.009595
cpe_slice,period_ns,0.941
cpe_slice,power_mw,118.361
cpe_slice,setup_slack_ns,0.027938
cpe_slice,synth_cells,48036
cpe_slice,timed_endpoints,32224
cpe_slice,wire_length_um,298083
