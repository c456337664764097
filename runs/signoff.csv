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
cpe_slice_eco1,beats_per_cycle,1
cpe_slice_eco1,bench_lanes,36
cpe_slice_eco1,bench_latency_cycles,22
cpe_slice_eco1,bench_symbols_per_cycle,36
cpe_slice_eco1,cell_area_um2,8032.3
cpe_slice_eco1,core_area_um2,20656.9
cpe_slice_eco1,die_area_um2,21289.1
cpe_slice_eco1,excepted_endpoints,0
cpe_slice_eco1,exceptions,2
cpe_slice_eco1,hold_slack_ns,0.007869
cpe_slice_eco1,period_ns,0.941
cpe_slice_eco1,power_mw,118.718
cpe_slice_eco1,setup_slack_ns,0.020166
cpe_slice_eco1,synth_cells,48497
cpe_slice_eco1,timed_endpoints,32408
cpe_slice_eco1,wire_length_um,311838
cpe_slice_grade2,beats_per_cycle,1
cpe_slice_grade2,bench_lanes,36
cpe_slice_grade2,bench_latency_cycles,22
cpe_slice_grade2,bench_symbols_per_cycle,36
cpe_slice_grade2,cell_area_um2,7819.56
cpe_slice_grade2,core_area_um2,20656.9
cpe_slice_grade2,die_area_um2,21289.1
cpe_slice_grade2,excepted_endpoints,0
cpe_slice_grade2,exceptions,2
cpe_slice_grade2,hold_slack_ns,0.011743
cpe_slice_grade2,period_ns,0.842
cpe_slice_grade2,power_mw,131.708
cpe_slice_grade2,setup_slack_ns,0.018439
cpe_slice_grade2,synth_cells,48177
cpe_slice_grade2,timed_endpoints,32408
cpe_slice_grade2,wire_length_um,300276
cpe_slice_l32,beats_per_cycle,1
cpe_slice_l32,bench_lanes,32
cpe_slice_l32,bench_latency_cycles,22
cpe_slice_l32,bench_symbols_per_cycle,32
cpe_slice_l32,cell_area_um2,7227.39
cpe_slice_l32,core_area_um2,19530.2
cpe_slice_l32,die_area_um2,20144.9
cpe_slice_l32,excepted_endpoints,0
cpe_slice_l32,exceptions,2
cpe_slice_l32,hold_slack_ns,0.011924
cpe_slice_l32,period_ns,0.941
cpe_slice_l32,power_mw,105.138
cpe_slice_l32,setup_slack_ns,0.033517
cpe_slice_l32,synth_cells,45159
cpe_slice_l32,timed_endpoints,30074
cpe_slice_l32,wire_length_um,277496
cpe_slice_l32_eco2,beats_per_cycle,1
cpe_slice_l32_eco2,bench_lanes,32
cpe_slice_l32_eco2,bench_latency_cycles,22
cpe_slice_l32_eco2,bench_symbols_per_cycle,32
cpe_slice_l32_eco2,cell_area_um2,7227.39
cpe_slice_l32_eco2,core_area_um2,19530.2
cpe_slice_l32_eco2,die_area_um2,20144.9
cpe_slice_l32_eco2,excepted_endpoints,0
cpe_slice_l32_eco2,exceptions,2
cpe_slice_l32_eco2,hold_slack_ns,0.011924
cpe_slice_l32_eco2,period_ns,0.941
cpe_slice_l32_eco2,power_mw,105.138
cpe_slice_l32_eco2,setup_slack_ns,0.033517
cpe_slice_l32_eco2,synth_cells,45305
cpe_slice_l32_eco2,timed_endpoints,30074
cpe_slice_l32_eco2,wire_length_um,277560
cpe_slice_rec1,beats_per_cycle,1
cpe_slice_rec1,bench_lanes,36
cpe_slice_rec1,bench_latency_cycles,22
cpe_slice_rec1,bench_symbols_per_cycle,36
cpe_slice_rec1,cell_area_um2,7697.93
cpe_slice_rec1,core_area_um2,20656.9
cpe_slice_rec1,die_area_um2,21289.1
cpe_slice_rec1,excepted_endpoints,0
cpe_slice_rec1,exceptions,2
cpe_slice_rec1,hold_slack_ns,0.012484
cpe_slice_rec1,period_ns,0.941
cpe_slice_rec1,power_mw,116.624
cpe_slice_rec1,setup_slack_ns,0.029159
cpe_slice_rec1,synth_cells,48497
cpe_slice_rec1,timed_endpoints,32408
cpe_slice_rec1,wire_length_um,292288
