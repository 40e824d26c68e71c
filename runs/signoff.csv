name,figure,value
aeq_lane,bench_matrix_loop_cycles,8.5
aeq_lane,bench_symbols_per_cycle,4
aeq_lane,bench_tap_loop_cycles,13
aeq_lane,cell_area_um2,4832.13
aeq_lane,core_area_um2,8095.72
aeq_lane,die_area_um2,8489.85
aeq_lane,excepted_endpoints,244
aeq_lane,exceptions,12
aeq_lane,hold_slack_ns,0.012772
aeq_lane,max_delays_ns,10.941
aeq_lane,period_ns,0.941
aeq_lane,power_mw,17.9155
aeq_lane,setup_slack_ns,0.003448
aeq_lane,synth_cells,33732
aeq_lane,timed_endpoints,9364
aeq_lane,wire_length_um,138114
aeq_top,bench_matrix_loop_cycles,8.5
aeq_top,bench_symbols_per_cycle,4
aeq_top,bench_tap_loop_cycles,13
aeq_top,cell_area_um2,7521.53
aeq_top,core_area_um2,82635.1
aeq_top,die_area_um2,83372.2
aeq_top,excepted_endpoints,1034
aeq_top,exceptions,18
aeq_top,hold_slack_ns,0.008832
aeq_top,max_delays_ns,10.941
aeq_top,multicycles,3
aeq_top,period_ns,0.941
aeq_top,power_mw,112.561
aeq_top,setup_slack_ns,0.020807
aeq_top,synth_cells,50103
aeq_top,timed_endpoints,14746
aeq_top,wire_length_um,840782
