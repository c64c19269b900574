name,figure,value
katabatic,bench_commit_latency_cycles,8
katabatic,bench_cycles,3294
katabatic,bench_points_per_cycle,64
katabatic,bench_points_per_tile,8
katabatic,bench_steady_end_ns,2749.1
katabatic,bench_steady_start_ns,82.7
katabatic,cell_area_um2,1736.92
katabatic,core_area_um2,91022.4
katabatic,die_area_um2,92377.2
katabatic,excepted_endpoints,753
katabatic,exceptions,19
katabatic,hold_slack_ns,0.006419
katabatic,max_delays_ns,0.8888
katabatic,period_ns,0.8888
katabatic,power_mw,94.0878
katabatic,setup_slack_ns,0.007826
katabatic,sustained_points_ratio,1
katabatic,synth_cells,5204
katabatic,timed_endpoints,11936
katabatic,wire_length_um,569100
rate_tile,bench_commit_latency_cycles,8
rate_tile,bench_cycles,3294
rate_tile,bench_points_per_cycle,64
rate_tile,bench_points_per_tile,8
rate_tile,bench_steady_end_ns,2749.1
rate_tile,bench_steady_start_ns,82.7
rate_tile,cell_area_um2,3170.63
rate_tile,core_area_um2,5540.4
rate_tile,die_area_um2,5883.32
rate_tile,excepted_endpoints,0
rate_tile,exceptions,2
rate_tile,hold_slack_ns,0.00717
rate_tile,period_ns,0.8888
rate_tile,power_mw,10.6294
rate_tile,setup_slack_ns,0.001432
rate_tile,synth_cells,18232
rate_tile,timed_endpoints,14090
rate_tile,wire_length_um,101164
