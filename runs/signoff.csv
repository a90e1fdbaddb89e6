name,figure,value
dbf,bench_cycles,43840
dbf,bench_pixels_per_cycle,1
dbf,bench_pixels_per_cycle_equal,1
dbf,bench_pixels_per_cycle_late,0.9955
dbf,bench_pixels_per_cycle_narrower,0.96
dbf,bench_pixels_per_cycle_narrower_far,0.8193
dbf,bench_pixels_per_cycle_wider,1
dbf,bench_workload_end_ns,38931.6
dbf,bench_workload_start_ns,679.307
dbf,cell_area_um2,6736.41
dbf,core_area_um2,28069.3
dbf,die_area_um2,28836.9
dbf,excepted_endpoints,2964
dbf,exceptions,20
dbf,hold_slack_ns,0.005658
dbf,max_delays_ns,0.889
dbf,period_ns,0.889
dbf,power_mw,74.2796
dbf,setup_slack_ns,0.01857
dbf,synth_cells,47479
dbf,timed_endpoints,29144
dbf,wire_length_um,268400
dbf_1200,bench_cycles,43891
dbf_1200,bench_pixels_per_cycle,1
dbf_1200,bench_pixels_per_cycle_equal,1
dbf_1200,bench_pixels_per_cycle_late,0.9955
dbf_1200,bench_pixels_per_cycle_narrower,0.96
dbf_1200,bench_pixels_per_cycle_narrower_far,0.8193
dbf_1200,bench_pixels_per_cycle_wider,1
dbf_1200,bench_workload_end_ns,36521.8
dbf_1200,bench_workload_start_ns,679.062
dbf_1200,cell_area_um2,6771.64
dbf_1200,core_area_um2,28069.3
dbf_1200,die_area_um2,28836.9
dbf_1200,excepted_endpoints,3160
dbf_1200,exceptions,20
dbf_1200,hold_slack_ns,0.007086
dbf_1200,max_delays_ns,0.833
dbf_1200,period_ns,0.833
dbf_1200,power_mw,77.6076
dbf_1200,setup_slack_ns,0.034332
dbf_1200,synth_cells,46215
dbf_1200,timed_endpoints,29346
dbf_1200,wire_length_um,261159
dbf_eco1,bench_cycles,43840
dbf_eco1,bench_pixels_per_cycle,1
dbf_eco1,bench_pixels_per_cycle_equal,1
dbf_eco1,bench_pixels_per_cycle_late,0.9955
dbf_eco1,bench_pixels_per_cycle_narrower,0.96
dbf_eco1,bench_pixels_per_cycle_narrower_far,0.8193
dbf_eco1,bench_pixels_per_cycle_wider,1
dbf_eco1,bench_workload_end_ns,38931.6
dbf_eco1,bench_workload_start_ns,679.307
dbf_eco1,cell_area_um2,6738.28
dbf_eco1,core_area_um2,28069.3
dbf_eco1,die_area_um2,28836.9
dbf_eco1,excepted_endpoints,2968
dbf_eco1,exceptions,20
dbf_eco1,hold_slack_ns,0.005646
dbf_eco1,max_delays_ns,0.889
dbf_eco1,period_ns,0.889
dbf_eco1,power_mw,74.2855
dbf_eco1,setup_slack_ns,0.016965
dbf_eco1,synth_cells,47493
dbf_eco1,timed_endpoints,29152
dbf_eco1,wire_length_um,268867
