name,figure,value
blr_chip,bench_field_cycles,31555
blr_chip,bench_line_latency_cycles,7
blr_chip,bench_power_from_ns,1.30611e+06
blr_chip,bench_power_to_ns,2.36734e+06
blr_chip,cell_area_um2,0
blr_chip,core_area_um2,2.12427e+06
blr_chip,die_area_um2,4.7524e+06
blr_chip,excepted_endpoints,8
blr_chip,exceptions,9
blr_chip,hold_slack_ns,0.472735
blr_chip,max_delays_ns,10
blr_chip,period_ns,10
blr_chip,power_mw,30.7244
blr_chip,setup_slack_ns,0.809554
blr_chip,synth_cells,42
blr_chip,timed_endpoints,63
blr_chip,wire_length_um,2285.46
blr_core,bench_field_cycles,31555
blr_core,bench_line_latency_cycles,7
blr_core,bench_power_from_ns,1.30611e+06
blr_core,bench_power_to_ns,2.36734e+06
blr_core,cell_area_um2,529705
blr_core,core_area_um2,1.9964e+06
blr_core,die_area_um2,2.05738e+06
blr_core,excepted_endpoints,7244
blr_core,exceptions,9
blr_core,hold_slack_ns,0.062335
blr_core,max_delays_ns,10
blr_core,period_ns,10
blr_core,power_mw,14.2081
blr_core,setup_slack_ns,0.406839
blr_core,synth_cells,30795
blr_core,timed_endpoints,23956
blr_core,wire_length_um,1.98771e+06
