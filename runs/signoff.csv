name,figure,value
fmu_part,bench_hotbank_entries_per_cycle,2
fmu_part,bench_idle_cycles,3000
fmu_part,bench_idle_end_ns,26781
fmu_part,bench_idle_start_ns,1779
fmu_part,bench_ll_entries_per_cycle,2
fmu_part,bench_mbist_cycles,10263
fmu_part,bench_workload_end_ns,102054
fmu_part,bench_workload_start_ns,18706
fmu_part,cell_area_um2,745023
fmu_part,core_area_um2,1.59277e+06
fmu_part,die_area_um2,1.61652e+06
fmu_part,excepted_endpoints,2210
fmu_part,exceptions,11
fmu_part,hold_slack_ns,0.02097
fmu_part,max_delays_ns,4
fmu_part,period_ns,8.333
fmu_part,power_mw,57.2781
fmu_part,setup_slack_ns,-0.307883
fmu_part,synth_cells,36243
fmu_part,timed_endpoints,37698
fmu_part,wire_length_um,2.08245e+06
