name,figure,value
kogel_xbr,bench_header_latency_cycles,19
kogel_xbr,bench_throughput_pct,100
kogel_xbr,bench_trace_latency_cycles,2
kogel_xbr,bench_workload_end_ns,8353.8
kogel_xbr,bench_workload_start_ns,2721.6
kogel_xbr,cell_area_um2,18379.3
kogel_xbr,core_area_um2,42200.4
kogel_xbr,die_area_um2,43147.5
kogel_xbr,excepted_endpoints,102404
kogel_xbr,exceptions,38
kogel_xbr,hold_slack_ns,0.000928
kogel_xbr,max_delays_ns,1.25
kogel_xbr,period_ns,1.25
kogel_xbr,power_mw,103.206
kogel_xbr,setup_slack_ns,0.098841
kogel_xbr,synth_cells,101025
kogel_xbr,timed_endpoints,147928
kogel_xbr,wire_length_um,942048
kogel_xbr_eco1,bench_header_latency_cycles,19
kogel_xbr_eco1,bench_throughput_pct,100
kogel_xbr_eco1,bench_trace_latency_cycles,2
kogel_xbr_eco1,bench_workload_end_ns,8353.8
kogel_xbr_eco1,bench_workload_start_ns,2721.6
kogel_xbr_eco1,cell_area_um2,18512.9
kogel_xbr_eco1,core_area_um2,42200.4
kogel_xbr_eco1,die_area_um2,43147.5
kogel_xbr_eco1,excepted_endpoints,102404
kogel_xbr_eco1,exceptions,38
kogel_xbr_eco1,hold_slack_ns,0.000837
kogel_xbr_eco1,max_delays_ns,1.25
kogel_xbr_eco1,period_ns,1.25
kogel_xbr_eco1,power_mw,103.437
kogel_xbr_eco1,setup_slack_ns,0.085259
kogel_xbr_eco1,synth_cells,100593
kogel_xbr_eco1,timed_endpoints,147928
kogel_xbr_eco1,wire_length_um,951174
kogel_xbr_eco2,bench_header_latency_cycles,19
kogel_xbr_eco2,bench_throughput_pct,100
kogel_xbr_eco2,bench_trace_latency_cycles,2
kogel_xbr_eco2,bench_workload_end_ns,8353.8
kogel_xbr_eco2,bench_workload_start_ns,2721.6
kogel_xbr_eco2,cell_area_um2,18512.9
kogel_xbr_eco2,core_area_um2,42200.4
kogel_xbr_eco2,die_area_um2,43147.5
kogel_xbr_eco2,excepted_endpoints,102404
kogel_xbr_eco2,exceptions,38
kogel_xbr_eco2,hold_slack_ns,0.000837
kogel_xbr_eco2,max_delays_ns,1.25
kogel_xbr_eco2,period_ns,1.25
kogel_xbr_eco2,power_mw,103.437
kogel_xbr_eco2,setup_slack_ns,0.070316
kogel_xbr_eco2,synth_cells,100092
kogel_xbr_eco2,timed_endpoints,147928
kogel_xbr_eco2,wire_length_um,951301
kogel_xbr_eco3,bench_header_latency_cycles,19
kogel_xbr_eco3,bench_throughput_pct,100
kogel_xbr_eco3,bench_trace_latency_cycles,2
kogel_xbr_eco3,bench_workload_end_ns,8353.8
kogel_xbr_eco3,bench_workload_start_ns,2721.6
kogel_xbr_eco3,cell_area_um2,18604.2
kogel_xbr_eco3,core_area_um2,42200.4
kogel_xbr_eco3,die_area_um2,43147.5
kogel_xbr_eco3,excepted_endpoints,102452
kogel_xbr_eco3,exceptions,38
kogel_xbr_eco3,hold_slack_ns,0.004576
kogel_xbr_eco3,max_delays_ns,1.25
kogel_xbr_eco3,period_ns,1.25
kogel_xbr_eco3,power_mw,103.899
kogel_xbr_eco3,setup_slack_ns,0.051369
kogel_xbr_eco3,synth_cells,102086
kogel_xbr_eco3,timed_endpoints,148168
kogel_xbr_eco3,wire_length_um,952406
