name,figure,value
bilby_m2l,bench_cycles,256
bilby_m2l,bench_fwd_off_pair_cycles,256
bilby_m2l,bench_idle_end_ns,4104.9
bilby_m2l,bench_idle_start_ns,104.902
bilby_m2l,bench_lanes,16
bilby_m2l,bench_pair_cycles,256
bilby_m2l,bench_rank10_pair_cycles,80
bilby_m2l,bench_rank11_pair_cycles,88
bilby_m2l,bench_rank12_pair_cycles,96
bilby_m2l,bench_rank13_pair_cycles,104
bilby_m2l,bench_rank14_pair_cycles,112
bilby_m2l,bench_rank15_pair_cycles,120
bilby_m2l,bench_rank16_pair_cycles,128
bilby_m2l,bench_rank17_pair_cycles,136
bilby_m2l,bench_rank18_pair_cycles,144
bilby_m2l,bench_rank19_pair_cycles,152
bilby_m2l,bench_rank1_pair_cycles,66
bilby_m2l,bench_rank20_pair_cycles,160
bilby_m2l,bench_rank21_pair_cycles,168
bilby_m2l,bench_rank22_pair_cycles,176
bilby_m2l,bench_rank23_pair_cycles,184
bilby_m2l,bench_rank24_pair_cycles,192
bilby_m2l,bench_rank25_pair_cycles,200
bilby_m2l,bench_rank26_pair_cycles,208
bilby_m2l,bench_rank27_pair_cycles,216
bilby_m2l,bench_rank28_pair_cycles,224
bilby_m2l,bench_rank29_pair_cycles,232
bilby_m2l,bench_rank2_pair_cycles,68
bilby_m2l,bench_rank30_pair_cycles,240
bilby_m2l,bench_rank31_pair_cycles,248
bilby_m2l,bench_rank32_pair_cycles,256
bilby_m2l,bench_rank3_pair_cycles,70
bilby_m2l,bench_rank4_pair_cycles,72
bilby_m2l,bench_rank5_pair_cycles,74
bilby_m2l,bench_rank6_pair_cycles,76
bilby_m2l,bench_rank7_pair_cycles,76
bilby_m2l,bench_rank8_pair_cycles,78
bilby_m2l,bench_rank9_pair_cycles,78
bilby_m2l,bench_workload_end_ns,6774.62
bilby_m2l,bench_workload_fwd_off_end_ns,6847.52
bilby_m2l,bench_workload_fwd_off_start_ns,1385.51
bilby_m2l,bench_workload_start_ns,1312.61
bilby_m2l,cell_area_um2,8078.06
bilby_m2l,core_area_um2,33963.2
bilby_m2l,die_area_um2,34813.9
bilby_m2l,excepted_endpoints,2630
bilby_m2l,exceptions,20
bilby_m2l,hold_slack_ns,0.006499
bilby_m2l,max_delays_ns,14.889
bilby_m2l,pair_cycles_times_lanes,4096
bilby_m2l,period_ns,0.889
bilby_m2l,power_mw,84.9117
bilby_m2l,rank10_cycles_times_lanes,1280
bilby_m2l,rank11_cycles_times_lanes,1408
bilby_m2l,rank12_cycles_times_lanes,1536
bilby_m2l,rank13_cycles_times_lanes,1664
bilby_m2l,rank14_cycles_times_lanes,1792
bilby_m2l,rank15_cycles_times_lanes,1920
bilby_m2l,rank16_cycles_times_lanes,2048
bilby_m2l,rank17_cycles_times_lanes,2176
bilby_m2l,rank18_cycles_times_lanes,2304
bilby_m2l,rank19_cycles_times_lanes,2432
bilby_m2l,rank20_cycles_times_lanes,2560
bilby_m2l,rank21_cycles_times_lanes,2688
bilby_m2l,rank22_cycles_times_lanes,2816
bilby_m2l,rank23_cycles_times_lanes,2944
bilby_m2l,rank24_cycles_times_lanes,3072
bilby_m2l,rank25_cycles_times_lanes,3200
bilby_m2l,rank26_cycles_times_lanes,3328
bilby_m2l,rank27_cycles_times_lanes,3456
bilby_m2l,rank28_cycles_times_lanes,3584
bilby_m2l,rank29_cycles_times_lanes,3712
bilby_m2l,rank30_cycles_times_lanes,3840
bilby_m2l,rank31_cycles_times_lanes,3968
bilby_m2l,setup_slack_ns,0.070279
bilby_m2l,synth_cells,42280
bilby_m2l,timed_endpoints,51216
bilby_m2l,wire_length_um,583719
bilby_m2l_1250,bench_cycles,256
bilby_m2l_1250,bench_fwd_off_pair_cycles,256
bilby_m2l_1250,bench_idle_end_ns,4103.2
bilby_m2l_1250,bench_idle_start_ns,103.2
bilby_m2l_1250,bench_lanes,16
bilby_m2l_1250,bench_pair_cycles,256
bilby_m2l_1250,bench_rank10_pair_cycles,80
bilby_m2l_1250,bench_rank11_pair_cycles,88
bilby_m2l_1250,bench_rank12_pair_cycles,96
bilby_m2l_1250,bench_rank13_pair_cycles,104
bilby_m2l_1250,bench_rank14_pair_cycles,112
bilby_m2l_1250,bench_rank15_pair_cycles,120
bilby_m2l_1250,bench_rank16_pair_cycles,128
bilby_m2l_1250,bench_rank17_pair_cycles,136
bilby_m2l_1250,bench_rank18_pair_cycles,144
bilby_m2l_1250,bench_rank19_pair_cycles,152
bilby_m2l_1250,bench_rank1_pair_cycles,66
bilby_m2l_1250,bench_rank20_pair_cycles,160
bilby_m2l_1250,bench_rank21_pair_cycles,168
bilby_m2l_1250,bench_rank22_pair_cycles,176
bilby_m2l_1250,bench_rank23_pair_cycles,184
bilby_m2l_1250,bench_rank24_pair_cycles,192
bilby_m2l_1250,bench_rank25_pair_cycles,200
bilby_m2l_1250,bench_rank26_pair_cycles,208
bilby_m2l_1250,bench_rank27_pair_cycles,216
bilby_m2l_1250,bench_rank28_pair_cycles,224
bilby_m2l_1250,bench_rank29_pair_cycles,232
bilby_m2l_1250,bench_rank2_pair_cycles,68
bilby_m2l_1250,bench_rank30_pair_cycles,240
bilby_m2l_1250,bench_rank31_pair_cycles,248
bilby_m2l_1250,bench_rank32_pair_cycles,256
bilby_m2l_1250,bench_rank3_pair_cycles,70
bilby_m2l_1250,bench_rank4_pair_cycles,72
bilby_m2l_1250,bench_rank5_pair_cycles,74
bilby_m2l_1250,bench_rank6_pair_cycles,76
bilby_m2l_1250,bench_rank7_pair_cycles,76
bilby_m2l_1250,bench_rank8_pair_cycles,78
bilby_m2l_1250,bench_rank9_pair_cycles,78
bilby_m2l_1250,bench_workload_end_ns,6106
bilby_m2l_1250,bench_workload_fwd_off_end_ns,6178
bilby_m2l_1250,bench_workload_fwd_off_start_ns,1262.8
bilby_m2l_1250,bench_workload_start_ns,1190.8
bilby_m2l_1250,cell_area_um2,8078.06
bilby_m2l_1250,core_area_um2,33963.2
bilby_m2l_1250,die_area_um2,34813.9
bilby_m2l_1250,excepted_endpoints,2630
bilby_m2l_1250,exceptions,20
bilby_m2l_1250,hold_slack_ns,0.006499
bilby_m2l_1250,max_delays_ns,14.8
bilby_m2l_1250,pair_cycles_times_lanes,4096
bilby_m2l_1250,period_ns,0.8
bilby_m2l_1250,power_mw,94.271
bilby_m2l_1250,rank10_cycles_times_lanes,1280
bilby_m2l_1250,rank11_cycles_times_lanes,1408
bilby_m2l_1250,rank12_cycles_times_lanes,1536
bilby_m2l_1250,rank13_cycles_times_lanes,1664
bilby_m2l_1250,rank14_cycles_times_lanes,1792
bilby_m2l_1250,rank15_cycles_times_lanes,1920
bilby_m2l_1250,rank16_cycles_times_lanes,2048
bilby_m2l_1250,rank17_cycles_times_lanes,2176
bilby_m2l_1250,rank18_cycles_times_lanes,2304
bilby_m2l_1250,rank19_cycles_times_lanes,2432
bilby_m2l_1250,rank20_cycles_times_lanes,2560
bilby_m2l_1250,rank21_cycles_times_lanes,2688
bilby_m2l_1250,rank22_cycles_times_lanes,2816
bilby_m2l_1250,rank23_cycles_times_lanes,2944
bilby_m2l_1250,rank24_cycles_times_lanes,3072
bilby_m2l_1250,rank25_cycles_times_lanes,3200
bilby_m2l_1250,rank26_cycles_times_lanes,3328
bilby_m2l_1250,rank27_cycles_times_lanes,3456
bilby_m2l_1250,rank28_cycles_times_lanes,3584
bilby_m2l_1250,rank29_cycles_times_lanes,3712
bilby_m2l_1250,rank30_cycles_times_lanes,3840
bilby_m2l_1250,rank31_cycles_times_lanes,3968
bilby_m2l_1250,setup_slack_ns,0.019889
bilby_m2l_1250,synth_cells,42280
bilby_m2l_1250,timed_endpoints,51216
bilby_m2l_1250,wire_length_um,583719
