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
temuco_dmm_two_lane,bench_cycles_per_triangle,2.65
temuco_dmm_two_lane,bench_parent_hit_latency_cycles,16
temuco_dmm_two_lane,cell_area_um2,22831.6
temuco_dmm_two_lane,core_area_um2,47263
temuco_dmm_two_lane,die_area_um2,47359
temuco_dmm_two_lane,energy_pj_per_triangle,194.443
temuco_dmm_two_lane,excepted_endpoints,3896
temuco_dmm_two_lane,exceptions,16
temuco_dmm_two_lane,hold_slack_ns,0.009754
temuco_dmm_two_lane,max_delays_ns,10.943
temuco_dmm_two_lane,period_ns,0.943
temuco_dmm_two_lane,power_mw,77.8097
temuco_dmm_two_lane,setup_slack_ns,0.020719
temuco_dmm_two_lane,synth_cells,143714
temuco_dmm_two_lane,timed_endpoints,79092
temuco_dmm_two_lane,wire_length_um,1.03213e+06
