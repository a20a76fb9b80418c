name,figure,value
kogel_xbr,bench_header_latency_cycles,19
kogel_xbr,bench_throughput_pct,100
kogel_xbr,bench_trace_latency_cycles,2
kogel_xbr,bench_workload_end_ns,8353.8
kogel_xbr,bench_workload_start_ns,2721.6
kogel_xbr,cell_area_um2,18323.6
kogel_xbr,core_area_um2,42200.4
kogel_xbr,die_area_um2,43147.5
kogel_xbr,synth_cells,101025
