name,figure,value
temuco_dmm,bench_cycles_per_triangle,4.94
temuco_dmm,bench_parent_hit_latency_cycles,18
temuco_dmm,cell_area_um2,14647.4
temuco_dmm,core_area_um2,34701.6
temuco_dmm,die_area_um2,34783.8
temuco_dmm,excepted_endpoints,3672
temuco_dmm,exceptions,16
temuco_dmm,hold_slack_ns,0.010754
temuco_dmm,max_delays_ns,10.943
temuco_dmm,period_ns,0.943
temuco_dmm,power_mw,50.7057
temuco_dmm,setup_slack_ns,0.050337
temuco_dmm,synth_cells,87237
temuco_dmm,timed_endpoints,59824
temuco_dmm,wire_length_um,649882
temuco_dmm_eco2,bench_cycles_per_triangle,4.94
temuco_dmm_eco2,bench_parent_hit_latency_cycles,18
temuco_dmm_eco2,cell_area_um2,14647.4
temuco_dmm_eco2,core_area_um2,34701.6
temuco_dmm_eco2,die_area_um2,34783.8
temuco_dmm_eco2,excepted_endpoints,3682
temuco_dmm_eco2,exceptions,16
temuco_dmm_eco2,hold_slack_ns,0.010057
temuco_dmm_eco2,max_delays_ns,10.943
temuco_dmm_eco2,period_ns,0.943
temuco_dmm_eco2,power_mw,50.708
temuco_dmm_eco2,setup_slack_ns,0.050207
temuco_dmm_eco2,synth_cells,85576
temuco_dmm_eco2,timed_endpoints,59830
temuco_dmm_eco2,wire_length_um,650556
