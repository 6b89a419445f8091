name,figure,value
rds,bench_live_latency_cycles,1
rds,bench_tile_cycles,1225
rds,cell_area_um2,7863.91
rds,core_area_um2,21969.8
rds,die_area_um2,23278.4
rds,excepted_endpoints,18506
rds,exceptions,20
rds,hold_slack_ns,0.018159
rds,max_delays_ns,1.25
rds,period_ns,1.25
rds,power_mw,69.0685
rds,setup_slack_ns,0.044956
rds,synth_cells,43251
rds,timed_endpoints,45656
rds,wire_length_um,341904
rds-eco1,bench_cmd_tready_low_cycles,86
rds-eco1,bench_live_latency_cycles,1
rds-eco1,bench_start_accepted_cycles,86
rds-eco1,bench_start_busy_cycles,6
rds-eco1,bench_start_refused_cycles,8
rds-eco1,bench_start_ring_rule_cycles,87
rds-eco1,bench_tile_cycles,1225
rds-eco1,cell_area_um2,8060.39
rds-eco1,core_area_um2,21969.8
rds-eco1,die_area_um2,23278.4
rds-eco1,excepted_endpoints,18704
rds-eco1,exceptions,20
rds-eco1,hold_slack_ns,0.013971
rds-eco1,max_delays_ns,1.25
rds-eco1,period_ns,1.25
rds-eco1,power_mw,69.2415
rds-eco1,setup_slack_ns,0.061114
rds-eco1,synth_cells,44023
rds-eco1,timed_endpoints,46049
rds-eco1,wire_length_um,374535
