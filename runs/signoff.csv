name,figure,value
ptpm,bench_dropped_events,0
ptpm,bench_event_rate_mps,1350.4
ptpm,bench_idle_end_ns,4601.3
ptpm,bench_idle_start_ns,761.4
ptpm,bench_steady_end_ns,4275.5
ptpm,bench_steady_start_ns,977.6
ptpm,bench_traffic_end_ns,4277.4
ptpm,bench_traffic_start_ns,721.4
ptpm,cell_area_um2,19911.2
ptpm,core_area_um2,58051.9
ptpm,die_area_um2,59160.5
ptpm,excepted_endpoints,29246
ptpm,exceptions,17
ptpm,hold_slack_ns,0.0071
ptpm,max_delays_ns,0.64
ptpm,period_ns,0.64
ptpm,power_mw,148.811
ptpm,setup_slack_ns,0.015627
ptpm,synth_cells,102564
ptpm,timed_endpoints,91108
ptpm,wire_length_um,1.08305e+06
ptpm-eco,bench_dropped_events,0
ptpm-eco,bench_event_rate_mps,1350.4
ptpm-eco,bench_idle_end_ns,4601.3
ptpm-eco,bench_idle_start_ns,761.4
ptpm-eco,bench_steady_end_ns,4275.5
ptpm-eco,bench_steady_start_ns,977.6
ptpm-eco,bench_traffic_end_ns,4277.4
ptpm-eco,bench_traffic_start_ns,721.4
ptpm-eco,cell_area_um2,19918.9
ptpm-eco,core_area_um2,58051.9
ptpm-eco,die_area_um2,59160.5
ptpm-eco,excepted_endpoints,29246
ptpm-eco,exceptions,17
ptpm-eco,hold_slack_ns,0.0071
ptpm-eco,max_delays_ns,0.64
ptpm-eco,period_ns,0.64
ptpm-eco,power_mw,149.123
ptpm-eco,setup_slack_ns,0.015627
ptpm-eco,synth_cells,103285
ptpm-eco,timed_endpoints,91108
ptpm-eco,wire_length_um,1.08371e+06
ptpm-r12,bench_dropped_events,0
ptpm-r12,bench_event_rate_mps,1350.4
ptpm-r12,bench_idle_end_ns,4601.3
ptpm-r12,bench_idle_start_ns,761.4
ptpm-r12,bench_steady_end_ns,4275.5
ptpm-r12,bench_steady_start_ns,977.6
ptpm-r12,bench_traffic_end_ns,4277.4
ptpm-r12,bench_traffic_start_ns,721.4
ptpm-r12,cell_area_um2,19698.5
ptpm-r12,core_area_um2,58051.9
ptpm-r12,die_area_um2,59160.5
ptpm-r12,excepted_endpoints,29246
ptpm-r12,exceptions,17
ptpm-r12,hold_slack_ns,0.007049
ptpm-r12,max_delays_ns,0.64
ptpm-r12,period_ns,0.64
ptpm-r12,power_mw,146.047
ptpm-r12,setup_slack_ns,0.016587
ptpm-r12,synth_cells,103285
ptpm-r12,timed_endpoints,91108
ptpm-r12,wire_length_um,1.08262e+06
ptpm-r13,bench_dropped_events,0
ptpm-r13,bench_event_rate_mps,1350.4
ptpm-r13,bench_idle_end_ns,4601.3
ptpm-r13,bench_idle_start_ns,761.4
ptpm-r13,bench_steady_end_ns,4275.5
ptpm-r13,bench_steady_start_ns,977.6
ptpm-r13,bench_traffic_end_ns,4277.4
ptpm-r13,bench_traffic_start_ns,721.4
ptpm-r13,cell_area_um2,19953.2
ptpm-r13,core_area_um2,58051.9
ptpm-r13,die_area_um2,59160.5
ptpm-r13,excepted_endpoints,29250
ptpm-r13,exceptions,17
ptpm-r13,hold_slack_ns,0.006259
ptpm-r13,max_delays_ns,0.64
ptpm-r13,period_ns,0.64
ptpm-r13,power_mw,147.146
ptpm-r13,setup_slack_ns,0.022096
ptpm-r13,synth_cells,103430
ptpm-r13,timed_endpoints,91120
ptpm-r13,wire_length_um,1.10982e+06
ptpm-r14,bench_dropped_events,0
ptpm-r14,bench_event_rate_mps,1350.4
ptpm-r14,bench_idle_end_ns,4601.3
ptpm-r14,bench_idle_start_ns,761.4
ptpm-r14,bench_steady_end_ns,4275.5
ptpm-r14,bench_steady_start_ns,977.6
ptpm-r14,bench_traffic_end_ns,4277.4
ptpm-r14,bench_traffic_start_ns,721.4
ptpm-r14,cell_area_um2,19682.3
ptpm-r14,core_area_um2,58051.9
ptpm-r14,die_area_um2,59160.5
ptpm-r14,excepted_endpoints,29250
ptpm-r14,exceptions,17
ptpm-r14,hold_slack_ns,0.006472
ptpm-r14,max_delays_ns,0.64
ptpm-r14,period_ns,0.64
ptpm-r14,power_mw,145.597
ptpm-r14,setup_slack_ns,0.016857
ptpm-r14,synth_cells,102398
ptpm-r14,timed_endpoints,91120
ptpm-r14,wire_length_um,1.10324e+06
