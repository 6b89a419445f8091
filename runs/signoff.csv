name,figure,value
rds,bench_cmd_tready_low_cycles,86
rds,bench_live_latency_cycles,1
rds,bench_start_accepted_cycles,86
rds,bench_start_busy_cycles,6
rds,bench_start_refused_cycles,8
rds,bench_start_ring_rule_cycles,87
rds,bench_tile_cycles,1225
rds,cell_area_um2,7844.58
rds,cell_power_mw,6.39657
rds,core_area_um2,21969.8
rds,die_area_um2,23278.4
rds,excepted_endpoints,18587
rds,exceptions,20
rds,hold_slack_ns,0.011746
rds,max_delays_ns,1.0666
rds,period_ns,10
rds,power_mw,31.8874
rds,setup_slack_ns,0.044603
rds,synth_cells,41163
rds,timed_endpoints,46054
rds,wire_length_um,340418
rds-7500,bench_cmd_tready_low_cycles,86
rds-7500,bench_live_latency_cycles,1
rds-7500,bench_start_accepted_cycles,86
rds-7500,bench_start_busy_cycles,6
rds-7500,bench_start_refused_cycles,8
rds-7500,bench_start_ring_rule_cycles,87
rds-7500,bench_tile_cycles,1225
rds-7500,cell_area_um2,7844.58
rds-7500,cell_power_mw,7.45628
rds-7500,core_area_um2,21969.8
rds-7500,die_area_um2,23278.4
rds-7500,excepted_endpoints,18587
rds-7500,exceptions,20
rds-7500,hold_slack_ns,0.011746
rds-7500,max_delays_ns,1.0666
rds-7500,period_ns,10
rds-7500,power_mw,34.0016
rds-7500,setup_slack_ns,0.044603
rds-7500,synth_cells,41163
rds-7500,timed_endpoints,46054
rds-7500,wire_length_um,340418
rds-deep,bench_cmd_tready_low_cycles,86
rds-deep,bench_live_latency_cycles,1
rds-deep,bench_overload_margin_aborted_cycles,29289
rds-deep,bench_overload_margin_kept_cycles,-38043
rds-deep,bench_start_accepted_cycles,86
rds-deep,bench_start_busy_cycles,6
rds-deep,bench_start_refused_cycles,8
rds-deep,bench_start_ring_rule_cycles,87
rds-deep,bench_tile_cycles,1225
rds-deep,bench_tile_cycles_400ns,1224
rds-deep,cell_area_um2,8557.12
rds-deep,cell_power_mw,7.52981
rds-deep,core_area_um2,24983.7
rds-deep,die_area_um2,26377.9
rds-deep,excepted_endpoints,18878
rds-deep,exceptions,20
rds-deep,hold_slack_ns,0.009921
rds-deep,max_delays_ns,1.0666
rds-deep,period_ns,1.0666
rds-deep,power_mw,40.5385
rds-deep,setup_slack_ns,0.068673
rds-deep,synth_cells,44986
rds-deep,timed_endpoints,50304
rds-deep,wire_length_um,400103
rds-deep-eco2,bench_cmd_tready_low_cycles,86
rds-deep-eco2,bench_live_latency_cycles,1
rds-deep-eco2,bench_overload_margin_aborted_cycles,29289
rds-deep-eco2,bench_overload_margin_kept_cycles,-38043
rds-deep-eco2,bench_start_accepted_cycles,86
rds-deep-eco2,bench_start_busy_cycles,6
rds-deep-eco2,bench_start_refused_cycles,8
rds-deep-eco2,bench_start_ring_rule_cycles,87
rds-deep-eco2,bench_tile_cycles,1225
rds-deep-eco2,bench_tile_cycles_400ns,1224
rds-deep-eco2,cell_area_um2,8545.02
rds-deep-eco2,cell_power_mw,7.54523
rds-deep-eco2,core_area_um2,24983.7
rds-deep-eco2,die_area_um2,26377.9
rds-deep-eco2,excepted_endpoints,18915
rds-deep-eco2,exceptions,20
rds-deep-eco2,hold_slack_ns,0.011668
rds-deep-eco2,max_delays_ns,1.0666
rds-deep-eco2,period_ns,1.0666
rds-deep-eco2,power_mw,40.5524
rds-deep-eco2,setup_slack_ns,0.07747
rds-deep-eco2,synth_cells,44736
rds-deep-eco2,timed_endpoints,50144
rds-deep-eco2,wire_length_um,400088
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
