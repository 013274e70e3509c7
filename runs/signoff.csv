name,figure,value
gmc_dist,bench_cycles,8119
gmc_dist,bench_hit_latency_cycles,11
gmc_dist,bench_idle_end_ns,610.9
gmc_dist,bench_idle_hit_latency_cycles,11
gmc_dist,bench_idle_start_ns,277.3
gmc_dist,bench_requests_per_cycle,4.95
gmc_dist,bench_workload_end_ns,6741.6
gmc_dist,bench_workload_start_ns,3405.6
gmc_dist,cell_area_um2,9458.86
gmc_dist,core_area_um2,13716.2
gmc_dist,die_area_um2,13978.1
gmc_dist,excepted_endpoints,0
gmc_dist,exceptions,4
gmc_dist,hold_slack_ns,0.012572
gmc_dist,period_ns,0.833
gmc_dist,power_mw,47.7438
gmc_dist,setup_slack_ns,0.031161
gmc_dist,synth_cells,49917
gmc_dist,timed_endpoints,52394
gmc_dist,wire_length_um,670912
gmc_dist_b,bench_cycles,8119
gmc_dist_b,bench_hit_latency_cycles,11
gmc_dist_b,bench_idle_end_ns,610.9
gmc_dist_b,bench_idle_hit_latency_cycles,11
gmc_dist_b,bench_idle_start_ns,277.3
gmc_dist_b,bench_requests_per_cycle,4.95
gmc_dist_b,bench_workload_end_ns,6741.6
gmc_dist_b,bench_workload_start_ns,3405.6
gmc_dist_b,cell_area_um2,9463.81
gmc_dist_b,core_area_um2,12743.4
gmc_dist_b,die_area_um2,12998.4
gmc_dist_b,excepted_endpoints,0
gmc_dist_b,exceptions,4
gmc_dist_b,hold_slack_ns,0.010522
gmc_dist_b,period_ns,0.833
gmc_dist_b,power_mw,48.6361
gmc_dist_b,setup_slack_ns,0.03084
gmc_dist_b,synth_cells,49917
gmc_dist_b,timed_endpoints,52394
gmc_dist_b,wire_length_um,642297
gmc_slice,bench_cycles,8119
gmc_slice,bench_hit_latency_cycles,11
gmc_slice,bench_idle_end_ns,610.9
gmc_slice,bench_idle_hit_latency_cycles,11
gmc_slice,bench_idle_start_ns,277.3
gmc_slice,bench_requests_per_cycle,4.95
gmc_slice,bench_workload_end_ns,6741.6
gmc_slice,bench_workload_start_ns,3405.6
gmc_slice,cell_area_um2,7028.93
gmc_slice,core_area_um2,25030.4
gmc_slice,die_area_um2,25376.2
gmc_slice,excepted_endpoints,0
gmc_slice,exceptions,4
gmc_slice,hold_slack_ns,0.013024
gmc_slice,period_ns,0.833
gmc_slice,power_mw,114.509
gmc_slice,setup_slack_ns,0.01617
gmc_slice,synth_cells,39541
gmc_slice,timed_endpoints,42692
gmc_slice,wire_length_um,491676
gmc_slice_b,bench_cycles,8119
gmc_slice_b,bench_hit_latency_cycles,11
gmc_slice_b,bench_idle_end_ns,610.9
gmc_slice_b,bench_idle_hit_latency_cycles,11
gmc_slice_b,bench_idle_start_ns,277.3
gmc_slice_b,bench_requests_per_cycle,4.95
gmc_slice_b,bench_workload_end_ns,6741.6
gmc_slice_b,bench_workload_start_ns,3405.6
gmc_slice_b,cell_area_um2,6919.64
gmc_slice_b,core_area_um2,24191
gmc_slice_b,die_area_um2,24530.3
gmc_slice_b,excepted_endpoints,0
gmc_slice_b,exceptions,4
gmc_slice_b,hold_slack_ns,0.006246
gmc_slice_b,period_ns,0.833
gmc_slice_b,power_mw,114.136
gmc_slice_b,setup_slack_ns,0.0177
gmc_slice_b,synth_cells,39541
gmc_slice_b,timed_endpoints,42692
gmc_slice_b,wire_length_um,482932
gmc_top,bench_cycles,8119
gmc_top,bench_hit_latency_cycles,11
gmc_top,bench_idle_end_ns,610.9
gmc_top,bench_idle_hit_latency_cycles,11
gmc_top,bench_idle_start_ns,277.3
gmc_top,bench_requests_per_cycle,4.95
gmc_top,bench_workload_end_ns,6741.6
gmc_top,bench_workload_start_ns,3405.6
gmc_top,cell_area_um2,1803.53
gmc_top,core_area_um2,169224
gmc_top,die_area_um2,169224
gmc_top,excepted_endpoints,596
gmc_top,exceptions,16
gmc_top,hold_slack_ns,0.012351
gmc_top,max_delays_ns,0.833
gmc_top,period_ns,0.833
gmc_top,power_mw,524.396
gmc_top,setup_slack_ns,0.003805
gmc_top,synth_cells,5395
gmc_top,timed_endpoints,21032
gmc_top,wire_length_um,693109
gmc_top_b,bench_cycles,8119
gmc_top_b,bench_hit_latency_cycles,11
gmc_top_b,bench_idle_end_ns,610.9
gmc_top_b,bench_idle_hit_latency_cycles,11
gmc_top_b,bench_idle_start_ns,277.3
gmc_top_b,bench_requests_per_cycle,4.95
gmc_top_b,bench_workload_end_ns,6741.6
gmc_top_b,bench_workload_start_ns,3405.6
gmc_top_b,cell_area_um2,1781.68
gmc_top_b,core_area_um2,155601
gmc_top_b,die_area_um2,155601
gmc_top_b,excepted_endpoints,596
gmc_top_b,exceptions,16
gmc_top_b,hold_slack_ns,0.011013
gmc_top_b,max_delays_ns,0.833
gmc_top_b,period_ns,0.833
gmc_top_b,power_mw,523.375
gmc_top_b,setup_slack_ns,0.012261
gmc_top_b,synth_cells,5395
gmc_top_b,timed_endpoints,21032
gmc_top_b,wire_length_um,678028
