name,figure,value
mlsd_partition,bench_cycles,42889
mlsd_partition,bench_msym_per_s,17.502
mlsd_partition,bench_msym_per_s_frame,17.502
mlsd_partition,bench_ready_low_max,19
mlsd_partition,cell_area_um2,1.53765e+06
mlsd_partition,core_area_um2,2.93693e+06
mlsd_partition,die_area_um2,2.95544e+06
mlsd_partition,excepted_endpoints,0
mlsd_partition,exceptions,4
mlsd_partition,hold_slack_ns,0.076829
mlsd_partition,period_ns,7.142
mlsd_partition,power_mw,126.081
mlsd_partition,setup_slack_ns,0.40923
mlsd_partition,synth_cells,65254
mlsd_partition,timed_endpoints,31238
mlsd_partition,wire_length_um,8.14576e+06
