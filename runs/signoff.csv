name,figure,value
mlsd,bench_cycles,42889
mlsd,bench_msym_per_s,17.502
mlsd,bench_msym_per_s_frame,17.502
mlsd,bench_ready_low_max,19
mlsd,cell_area_um2,615401
mlsd,core_area_um2,1.26858e+07
mlsd,die_area_um2,1.28528e+07
mlsd,excepted_endpoints,2364
mlsd,exceptions,24
mlsd,hold_slack_ns,0.051288
mlsd,max_delays_ns,17.142
mlsd,period_ns,7.142
mlsd,power_mw,502.951
mlsd,setup_slack_ns,0.051598
mlsd,synth_cells,21063
mlsd,timed_endpoints,20218
mlsd,wire_length_um,3.52124e+06
mlsd_partition,bench_cycles,42889
mlsd_partition,bench_msym_per_s,17.502
mlsd_partition,bench_msym_per_s_frame,17.502
mlsd_partition,bench_ready_low_max,19
mlsd_partition,cell_area_um2,1.25664e+06
mlsd_partition,core_area_um2,2.70771e+06
mlsd_partition,die_area_um2,2.72552e+06
mlsd_partition,excepted_endpoints,0
mlsd_partition,exceptions,4
mlsd_partition,hold_slack_ns,0.050247
mlsd_partition,period_ns,7.142
mlsd_partition,power_mw,110.507
mlsd_partition,setup_slack_ns,0.063367
mlsd_partition,synth_cells,65530
mlsd_partition,timed_endpoints,31178
mlsd_partition,wire_length_um,5.31408e+06
