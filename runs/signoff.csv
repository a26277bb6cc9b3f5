name,figure,value
fmu_part,bench_hot_bucket_edge_1_duplicate_share,0.1993
fmu_part,bench_hot_bucket_edge_1_entries_per_cycle,2
fmu_part,bench_hot_bucket_edge_2_duplicate_share,0.1996
fmu_part,bench_hot_bucket_edge_2_entries_per_cycle,2
fmu_part,bench_hot_bucket_edge_3_duplicate_share,0.1996
fmu_part,bench_hot_bucket_edge_3_entries_per_cycle,2
fmu_part,bench_hot_bucket_quarter_duplicate_share,0.2142
fmu_part,bench_hot_bucket_quarter_entries_per_cycle,2
fmu_part,bench_hot_bucket_tenth_duplicate_share,0.0852
fmu_part,bench_hot_bucket_tenth_entries_per_cycle,2
fmu_part,bench_hotbank_entries_per_cycle,2
fmu_part,bench_idle_cycles,3000
fmu_part,bench_idle_end_ns,26781
fmu_part,bench_idle_start_ns,1779
fmu_part,bench_ll_entries_per_cycle,2
fmu_part,bench_mbist_cycles,10277
fmu_part,bench_refill_worst_cycles,9
fmu_part,bench_refills_timed,3
fmu_part,bench_workload_end_ns,102054
fmu_part,bench_workload_start_ns,18706
fmu_part,cell_area_um2,760281
fmu_part,core_area_um2,1.73518e+06
fmu_part,die_area_um2,1.75997e+06
fmu_part,excepted_endpoints,2264
fmu_part,exceptions,11
fmu_part,hold_slack_ns,0.103783
fmu_part,max_delays_ns,4
fmu_part,period_ns,8.333
fmu_part,power_mw,60.8231
fmu_part,setup_slack_ns,0.029764
fmu_part,synth_cells,36326
fmu_part,timed_endpoints,37928
fmu_part,wire_length_um,2.21161e+06
fmu_top,bench_hot_bucket_edge_1_duplicate_share,0.1993
fmu_top,bench_hot_bucket_edge_1_entries_per_cycle,2
fmu_top,bench_hot_bucket_edge_2_duplicate_share,0.1996
fmu_top,bench_hot_bucket_edge_2_entries_per_cycle,2
fmu_top,bench_hot_bucket_edge_3_duplicate_share,0.1996
fmu_top,bench_hot_bucket_edge_3_entries_per_cycle,2
fmu_top,bench_hot_bucket_quarter_duplicate_share,0.2142
fmu_top,bench_hot_bucket_quarter_entries_per_cycle,2
fmu_top,bench_hot_bucket_tenth_duplicate_share,0.0852
fmu_top,bench_hot_bucket_tenth_entries_per_cycle,2
fmu_top,bench_hotbank_entries_per_cycle,2
fmu_top,bench_idle_cycles,3000
fmu_top,bench_idle_end_ns,26781
fmu_top,bench_idle_start_ns,1779
fmu_top,bench_ll_entries_per_cycle,2
fmu_top,bench_mbist_cycles,10277
fmu_top,bench_refill_worst_cycles,9
fmu_top,bench_refills_timed,3
fmu_top,bench_workload_end_ns,102054
fmu_top,bench_workload_start_ns,18706
fmu_top,cell_area_um2,769616
fmu_top,core_area_um2,9.28484e+06
fmu_top,die_area_um2,9.55832e+06
fmu_top,excepted_endpoints,5896
fmu_top,exceptions,21
fmu_top,hold_slack_ns,0.090353
fmu_top,max_delays_ns,12.666
fmu_top,period_ns,8.333
fmu_top,power_mw,334.297
fmu_top,setup_slack_ns,0.141582
fmu_top,synth_cells,36292
fmu_top,timed_endpoints,59187
fmu_top,wire_length_um,3.03458e+06
fmu_top_eco,bench_hotbank_entries_per_cycle,2
fmu_top_eco,bench_idle_cycles,3000
fmu_top_eco,bench_idle_end_ns,26781
fmu_top_eco,bench_idle_start_ns,1779
fmu_top_eco,bench_ll_entries_per_cycle,2
fmu_top_eco,bench_mbist_cycles,10263
fmu_top_eco,bench_refill_worst_cycles,9
fmu_top_eco,bench_refills_timed,3
fmu_top_eco,bench_workload_end_ns,102054
fmu_top_eco,bench_workload_start_ns,18706
fmu_top_eco,cell_area_um2,756445
fmu_top_eco,core_area_um2,9.28484e+06
fmu_top_eco,die_area_um2,9.55832e+06
fmu_top_eco,excepted_endpoints,3192
fmu_top_eco,exceptions,18
fmu_top_eco,hold_slack_ns,0.057186
fmu_top_eco,max_delays_ns,12.666
fmu_top_eco,period_ns,8.333
fmu_top_eco,power_mw,327.722
fmu_top_eco,setup_slack_ns,0.015459
fmu_top_eco,synth_cells,36123
fmu_top_eco,timed_endpoints,44000
fmu_top_eco,wire_length_um,3.13434e+06
