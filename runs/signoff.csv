name,figure,value
dcu,bench_cycles_per_shot,4
dcu,bench_empty_latency_cycles,24
dcu,cell_area_um2,940057
dcu,core_area_um2,3.00814e+06
dcu,die_area_um2,3.10609e+06
dcu,excepted_endpoints,8134
dcu,exceptions,16
dcu,hold_slack_ns,0.076943
dcu,max_delays_ns,65
dcu,period_ns,8.333
dcu,power_mw,20.8704
dcu,setup_slack_ns,0.356317
dcu,synth_cells,47498
dcu,timed_endpoints,34905
dcu,wire_length_um,3.64592e+06
dcu_compact,bench_cycles_per_shot,4
dcu_compact,bench_empty_latency_cycles,24
dcu_compact,cell_area_um2,981823
dcu_compact,core_area_um2,2.52105e+06
dcu_compact,die_area_um2,2.6108e+06
dcu_compact,excepted_endpoints,8134
dcu_compact,exceptions,17
dcu_compact,hold_slack_ns,0.028367
dcu_compact,max_delays_ns,63.81
dcu_compact,period_ns,7.143
dcu_compact,power_mw,20.7177
dcu_compact,setup_slack_ns,0.562001
dcu_compact,synth_cells,48697
dcu_compact,timed_endpoints,34473
dcu_compact,wire_length_um,3.30195e+06
dcu_compact_c0,bench_cycles_per_shot,4
dcu_compact_c0,bench_empty_latency_cycles,24
dcu_compact_c0,cell_area_um2,1.00529e+06
dcu_compact_c0,core_area_um2,2.52105e+06
dcu_compact_c0,die_area_um2,2.6108e+06
dcu_compact_c0,excepted_endpoints,8142
dcu_compact_c0,exceptions,17
dcu_compact_c0,hold_slack_ns,0.109409
dcu_compact_c0,max_delays_ns,63.81
dcu_compact_c0,period_ns,7.143
dcu_compact_c0,power_mw,19.9022
dcu_compact_c0,setup_slack_ns,0.413026
dcu_compact_c0,synth_cells,49517
dcu_compact_c0,timed_endpoints,35357
dcu_compact_c0,wire_length_um,3.61273e+06
dcu_compact_c1,bench_cycles_per_shot,4
dcu_compact_c1,bench_empty_latency_cycles,24
dcu_compact_c1,cell_area_um2,1.00424e+06
dcu_compact_c1,core_area_um2,2.52105e+06
dcu_compact_c1,die_area_um2,2.6108e+06
dcu_compact_c1,excepted_endpoints,8156
dcu_compact_c1,exceptions,17
dcu_compact_c1,hold_slack_ns,0.111545
dcu_compact_c1,max_delays_ns,63.81
dcu_compact_c1,period_ns,7.143
dcu_compact_c1,power_mw,16.8006
dcu_compact_c1,setup_slack_ns,0.212012
dcu_compact_c1,synth_cells,49726
dcu_compact_c1,timed_endpoints,35905
dcu_compact_c1,wire_length_um,3.45393e+06
dcu_eco,bench_cycles_per_shot,4
dcu_eco,bench_empty_latency_cycles,24
dcu_eco,cell_area_um2,959057
dcu_eco,core_area_um2,3.00814e+06
dcu_eco,die_area_um2,3.10609e+06
dcu_eco,excepted_endpoints,8134
dcu_eco,exceptions,16
dcu_eco,hold_slack_ns,0.081502
dcu_eco,max_delays_ns,65
dcu_eco,period_ns,8.333
dcu_eco,power_mw,21.3294
dcu_eco,setup_slack_ns,0.31845
dcu_eco,synth_cells,47498
dcu_eco,timed_endpoints,34905
dcu_eco,wire_length_um,3.65495e+06
dcu_fast,bench_cycles_per_shot,4
dcu_fast,bench_empty_latency_cycles,24
dcu_fast,cell_area_um2,1.02909e+06
dcu_fast,core_area_um2,3.00814e+06
dcu_fast,die_area_um2,3.10609e+06
dcu_fast,excepted_endpoints,8134
dcu_fast,exceptions,16
dcu_fast,hold_slack_ns,0.118432
dcu_fast,max_delays_ns,63.81
dcu_fast,period_ns,7.143
dcu_fast,power_mw,26.8055
dcu_fast,setup_slack_ns,0.497372
dcu_fast,synth_cells,48800
dcu_fast,timed_endpoints,35117
dcu_fast,wire_length_um,3.58047e+06
dcu_fast_a1,bench_cycles_per_shot,4
dcu_fast_a1,bench_empty_latency_cycles,24
dcu_fast_a1,cell_area_um2,1.02909e+06
dcu_fast_a1,core_area_um2,3.00814e+06
dcu_fast_a1,die_area_um2,3.10609e+06
dcu_fast_a1,excepted_endpoints,8134
dcu_fast_a1,exceptions,16
dcu_fast_a1,hold_slack_ns,0.11844
dcu_fast_a1,max_delays_ns,63.81
dcu_fast_a1,period_ns,7.143
dcu_fast_a1,power_mw,26.8287
dcu_fast_a1,setup_slack_ns,0.49858
dcu_fast_a1,synth_cells,48697
dcu_fast_a1,timed_endpoints,35119
dcu_fast_a1,wire_length_um,3.5828e+06
dcu_fast_b0,bench_cycles_per_shot,4
dcu_fast_b0,bench_empty_latency_cycles,24
dcu_fast_b0,cell_area_um2,996274
dcu_fast_b0,core_area_um2,3.00814e+06
dcu_fast_b0,die_area_um2,3.10609e+06
dcu_fast_b0,excepted_endpoints,8134
dcu_fast_b0,exceptions,17
dcu_fast_b0,hold_slack_ns,0.080156
dcu_fast_b0,max_delays_ns,63.81
dcu_fast_b0,period_ns,7.143
dcu_fast_b0,power_mw,20.5137
dcu_fast_b0,setup_slack_ns,0.345406
dcu_fast_b0,synth_cells,48697
dcu_fast_b0,timed_endpoints,34453
dcu_fast_b0,wire_length_um,3.72088e+06
