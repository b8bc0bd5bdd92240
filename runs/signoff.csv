name,figure,value
bilby_m2l,bench_cycles,256
bilby_m2l,bench_fwd_off_pair_cycles,256
bilby_m2l,bench_idle_end_ns,4104.9
bilby_m2l,bench_idle_start_ns,104.902
bilby_m2l,bench_lanes,16
bilby_m2l,bench_pair_cycles,256
bilby_m2l,bench_rank12_pair_cycles,96
bilby_m2l,bench_rank16_pair_cycles,128
bilby_m2l,bench_rank20_pair_cycles,160
bilby_m2l,bench_rank24_pair_cycles,192
bilby_m2l,bench_rank28_pair_cycles,224
bilby_m2l,bench_workload_end_ns,6773.73
bilby_m2l,bench_workload_fwd_off_end_ns,6846.63
bilby_m2l,bench_workload_fwd_off_start_ns,1384.62
bilby_m2l,bench_workload_start_ns,1311.72
bilby_m2l,cell_area_um2,7171.76
bilby_m2l,core_area_um2,33963.2
bilby_m2l,die_area_um2,34813.9
bilby_m2l,excepted_endpoints,2268
bilby_m2l,exceptions,20
bilby_m2l,hold_slack_ns,0.005954
bilby_m2l,max_delays_ns,14.889
bilby_m2l,pair_cycles_times_lanes,4096
bilby_m2l,period_ns,0.889
bilby_m2l,power_mw,86.4615
bilby_m2l,rank12_cycles_times_lanes,1536
bilby_m2l,rank16_cycles_times_lanes,2048
bilby_m2l,rank20_cycles_times_lanes,2560
bilby_m2l,rank24_cycles_times_lanes,3072
bilby_m2l,rank28_cycles_times_lanes,3584
bilby_m2l,setup_slack_ns,0.082575
bilby_m2l,synth_cells,36605
bilby_m2l,timed_endpoints,45010
bilby_m2l,wire_length_um,503739
bilby_m2l_1250,bench_cycles,256
bilby_m2l_1250,bench_fwd_off_pair_cycles,256
bilby_m2l_1250,bench_idle_end_ns,4103.2
bilby_m2l_1250,bench_idle_start_ns,103.2
bilby_m2l_1250,bench_lanes,16
bilby_m2l_1250,bench_pair_cycles,256
bilby_m2l_1250,bench_rank12_pair_cycles,96
bilby_m2l_1250,bench_rank16_pair_cycles,128
bilby_m2l_1250,bench_rank20_pair_cycles,160
bilby_m2l_1250,bench_rank24_pair_cycles,192
bilby_m2l_1250,bench_rank28_pair_cycles,224
bilby_m2l_1250,bench_workload_end_ns,6105.2
bilby_m2l_1250,bench_workload_fwd_off_end_ns,6177.2
bilby_m2l_1250,bench_workload_fwd_off_start_ns,1262
bilby_m2l_1250,bench_workload_start_ns,1190
bilby_m2l_1250,cell_area_um2,7171.76
bilby_m2l_1250,core_area_um2,33963.2
bilby_m2l_1250,die_area_um2,34813.9
bilby_m2l_1250,excepted_endpoints,2268
bilby_m2l_1250,exceptions,20
bilby_m2l_1250,hold_slack_ns,0.005954
bilby_m2l_1250,max_delays_ns,14.8
bilby_m2l_1250,pair_cycles_times_lanes,4096
bilby_m2l_1250,period_ns,0.8
bilby_m2l_1250,power_mw,95.9834
bilby_m2l_1250,rank12_cycles_times_lanes,1536
bilby_m2l_1250,rank16_cycles_times_lanes,2048
bilby_m2l_1250,rank20_cycles_times_lanes,2560
bilby_m2l_1250,rank24_cycles_times_lanes,3072
bilby_m2l_1250,rank28_cycles_times_lanes,3584
bilby_m2l_1250,setup_slack_ns,0.030996
bilby_m2l_1250,synth_cells,36605
bilby_m2l_1250,timed_endpoints,45010
bilby_m2l_1250,wire_length_um,503739
