name,figure,value
mlsd,bench_cycles,42889
mlsd,bench_msym_per_s,17.502
mlsd,bench_msym_per_s_frame,17.502
mlsd,bench_ready_low_max,19
mlsd,cell_area_um2,608094
mlsd,core_area_um2,1.49572e+07
mlsd,die_area_um2,1.51353e+07
mlsd,excepted_endpoints,2364
mlsd,exceptions,24
mlsd,hold_slack_ns,0.024223
mlsd,max_delays_ns,17.142
mlsd,period_ns,7.142
mlsd,power_mw,533.064
mlsd,setup_slack_ns,0.234095
mlsd,synth_cells,21295
mlsd,timed_endpoints,20218
mlsd,wire_length_um,3.18284e+06
mlsd_partition,bench_cycles,42889
mlsd_partition,bench_msym_per_s,17.502
mlsd_partition,bench_msym_per_s_frame,17.502
mlsd_partition,bench_ready_low_max,19
mlsd_partition,cell_area_um2,1.25509e+06
mlsd_partition,core_area_um2,2.70771e+06
mlsd_partition,die_area_um2,2.72552e+06
mlsd_partition,excepted_endpoints,0
mlsd_partition,exceptions,4
mlsd_partition,hold_slack_ns,0.043372
mlsd_partition,period_ns,7.142
mlsd_partition,power_mw,110.463
mlsd_partition,setup_slack_ns,0.028931
mlsd_partition,synth_cells,65530
mlsd_partition,timed_endpoints,31178
mlsd_partition,wire_length_um,5.30759e+06
