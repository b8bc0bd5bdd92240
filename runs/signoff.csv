name,figure,value
bilby_m2l,bench_cycles,256
bilby_m2l,bench_idle_end_ns,4104.9
bilby_m2l,bench_idle_start_ns,104.902
bilby_m2l,bench_lanes,16
bilby_m2l,bench_pair_cycles,256
bilby_m2l,bench_rank20_pair_cycles,208
bilby_m2l,bench_workload_end_ns,6772.85
bilby_m2l,bench_workload_start_ns,1310.83
bilby_m2l,cell_area_um2,6158.1
bilby_m2l,core_area_um2,33963.2
bilby_m2l,die_area_um2,34813.9
bilby_m2l,excepted_endpoints,2184
bilby_m2l,exceptions,20
bilby_m2l,hold_slack_ns,0.005613
bilby_m2l,max_delays_ns,14.889
bilby_m2l,pair_cycles_times_lanes,4096
bilby_m2l,period_ns,0.889
bilby_m2l,power_mw,84.3459
bilby_m2l,setup_slack_ns,0.021952
bilby_m2l,synth_cells,30438
bilby_m2l,timed_endpoints,37022
bilby_m2l,wire_length_um,425570
