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
