name,figure,value
ceq_part,bench_cycles_per_subcarrier,8.21
ceq_part,bench_weight_cycles_per_prb,430
ceq_part,bench_weight_latency_cycles,26574
ceq_part,cell_area_um2,22550.6
ceq_part,core_area_um2,44174.6
ceq_part,die_area_um2,45183.5
ceq_part,excepted_endpoints,0
ceq_part,exceptions,4
ceq_part,hold_slack_ns,0.006598
ceq_part,period_ns,1.25
ceq_part,power_mw,51.7259
ceq_part,setup_slack_ns,0.012166
ceq_part,synth_cells,136034
ceq_part,timed_endpoints,86122
ceq_part,wire_length_um,990999
ceq_top,bench_cycles_per_subcarrier,8.21
ceq_top,bench_weight_cycles_per_prb,430
ceq_top,bench_weight_latency_cycles,26574
ceq_top,cell_area_um2,6380.65
ceq_top,core_area_um2,239625
ceq_top,die_area_um2,241874
ceq_top,excepted_endpoints,558
ceq_top,exceptions,14
ceq_top,hold_slack_ns,-0.009803
ceq_top,max_delays_ns,11.25
ceq_top,period_ns,1.25
ceq_top,power_mw,244.766
ceq_top,setup_slack_ns,0.028776
ceq_top,synth_cells,26931
ceq_top,timed_endpoints,39500
ceq_top,wire_length_um,468192
