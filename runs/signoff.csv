name,figure,value
hxu_halo,bench_all_core_cycles,959
hxu_halo,bench_cluster_edge_cycles,1603
hxu_halo,bench_cycles,8532
hxu_halo,bench_end_column_cycles,243
hxu_halo,bench_halo_cycles,121
hxu_halo,bench_latency_cycles,9
hxu_halo,bench_noc_latency_cycles,4
hxu_halo,bench_token_cycles,16
hxu_halo,bench_workload_cycles,8217
hxu_halo,bench_workload_lb_beats,17408
hxu_halo,bench_workload_tap_beats,65536
hxu_halo,cell_area_um2,4706.5
hxu_halo,core_area_um2,13752.7
hxu_halo,die_area_um2,13824
hxu_halo,excepted_endpoints,96
hxu_halo,exceptions,6
hxu_halo,hold_slack_ns,0.000351
hxu_halo,multicycles,3
hxu_halo,period_ns,1
hxu_halo,power_mw,75.9824
hxu_halo,setup_slack_ns,0.008349
hxu_halo,synth_cells,24606
hxu_halo,timed_endpoints,31304
hxu_halo,wire_length_um,289544
hxu_top,bench_all_core_cycles,959
hxu_top,bench_cluster_edge_cycles,1603
hxu_top,bench_cycles,8532
hxu_top,bench_end_column_cycles,243
hxu_top,bench_halo_cycles,121
hxu_top,bench_latency_cycles,9
hxu_top,bench_noc_latency_cycles,4
hxu_top,bench_workload_cycles,8217
hxu_top,bench_workload_lb_beats,17408
hxu_top,bench_workload_tap_beats,65536
hxu_top,cell_area_um2,11029.1
hxu_top,core_area_um2,180751
hxu_top,die_area_um2,181141
hxu_top,excepted_endpoints,848
hxu_top,exceptions,18
hxu_top,hold_slack_ns,-0.065584
hxu_top,max_delays_ns,1
hxu_top,multicycles,3
hxu_top,period_ns,1
hxu_top,power_mw,625.677
hxu_top,setup_slack_ns,-0.020059
hxu_top,synth_cells,44039
hxu_top,timed_endpoints,82059
hxu_top,wire_length_um,1.20069e+06
