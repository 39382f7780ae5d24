name,figure,value
munia_me,bench_block_cycles,4209
munia_me,bench_block_cycles_corners,4083
munia_me,bench_columns,8
munia_me,bench_result_latency,18
munia_me,bench_result_latency_corners,18
munia_me,block_cycles_at_16_columns,2104.5
munia_me,cell_area_um2,9154.16
munia_me,core_area_um2,32306.1
munia_me,die_area_um2,33834.1
munia_me,excepted_endpoints,156
munia_me,exceptions,16
munia_me,hold_slack_ns,0.001882
munia_me,max_delays_ns,1
munia_me,period_ns,1
munia_me,power_mw,63.994
munia_me,setup_slack_ns,0.034946
munia_me,synth_cells,58510
munia_me,timed_endpoints,47436
munia_me,wire_length_um,386746
munia_me_recovery,bench_block_cycles,4209
munia_me_recovery,bench_block_cycles_corners,4083
munia_me_recovery,bench_columns,8
munia_me_recovery,bench_result_latency,18
munia_me_recovery,bench_result_latency_corners,18
munia_me_recovery,block_cycles_at_16_columns,2104.5
munia_me_recovery,cell_area_um2,9154.16
munia_me_recovery,core_area_um2,32306.1
munia_me_recovery,die_area_um2,33834.1
munia_me_recovery,excepted_endpoints,156
munia_me_recovery,exceptions,16
munia_me_recovery,hold_slack_ns,0.005093
munia_me_recovery,max_delays_ns,1
munia_me_recovery,period_ns,1
munia_me_recovery,power_mw,62.8766
munia_me_recovery,setup_slack_ns,0.015084
munia_me_recovery,synth_cells,58510
munia_me_recovery,timed_endpoints,47436
munia_me_recovery,wire_length_um,386746
