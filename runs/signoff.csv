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
