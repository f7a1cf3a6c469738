name,figure,value
temuco_dmm,bench_cycles_per_triangle,4.94
temuco_dmm,bench_parent_hit_latency_cycles,18
temuco_dmm,cell_area_um2,14412.8
temuco_dmm,core_area_um2,34701.6
temuco_dmm,die_area_um2,34783.8
temuco_dmm,excepted_endpoints,3650
temuco_dmm,exceptions,16
temuco_dmm,hold_slack_ns,0.00915
temuco_dmm,max_delays_ns,10.943
temuco_dmm,period_ns,0.943
temuco_dmm,power_mw,74.7867
temuco_dmm,setup_slack_ns,0.038574
temuco_dmm,synth_cells,88177
temuco_dmm,timed_endpoints,59540
temuco_dmm,wire_length_um,634711
temuco_dmm_eco1,bench_cycles_per_triangle,4.94
temuco_dmm_eco1,bench_parent_hit_latency_cycles,18
temuco_dmm_eco1,cell_area_um2,14415.5
temuco_dmm_eco1,core_area_um2,34701.6
temuco_dmm_eco1,die_area_um2,34783.8
temuco_dmm_eco1,excepted_endpoints,3660
temuco_dmm_eco1,exceptions,16
temuco_dmm_eco1,hold_slack_ns,0.008608
temuco_dmm_eco1,max_delays_ns,10.943
temuco_dmm_eco1,period_ns,0.943
temuco_dmm_eco1,power_mw,74.7957
temuco_dmm_eco1,setup_slack_ns,0.038574
temuco_dmm_eco1,synth_cells,85926
temuco_dmm_eco1,timed_endpoints,59552
temuco_dmm_eco1,wire_length_um,635665
