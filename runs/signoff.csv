name,figure,value
dcu,bench_cycles_per_shot,4
dcu,bench_empty_latency_cycles,24
dcu,cell_area_um2,926950
dcu,core_area_um2,3.00814e+06
dcu,die_area_um2,3.10609e+06
dcu,excepted_endpoints,8130
dcu,exceptions,16
dcu,hold_slack_ns,0.030167
dcu,max_delays_ns,65
dcu,period_ns,8.333
dcu,power_mw,16.7615
dcu,setup_slack_ns,0.68854
dcu,synth_cells,47306
dcu,timed_endpoints,34679
dcu,wire_length_um,3.41365e+06
dcu_eco,bench_cycles_per_shot,4
dcu_eco,bench_empty_latency_cycles,24
dcu_eco,cell_area_um2,944558
dcu_eco,core_area_um2,3.00814e+06
dcu_eco,die_area_um2,3.10609e+06
dcu_eco,excepted_endpoints,8130
dcu_eco,exceptions,16
dcu_eco,hold_slack_ns,0.076371
dcu_eco,max_delays_ns,65
dcu_eco,period_ns,8.333
dcu_eco,power_mw,17.2026
dcu_eco,setup_slack_ns,0.761085
dcu_eco,synth_cells,47306
dcu_eco,timed_endpoints,34679
dcu_eco,wire_length_um,3.42036e+06
