name,figure,value
dfu,bench_addsub_ops_per_cycle,1
dfu,bench_cycles,3993
dfu,bench_issue_ops_per_cycle,0.25
dfu,bench_load_ops_per_cycle,1
dfu,bench_mul_cycles_per_op,8
dfu,bench_mul_digits_per_cycle,2
dfu,bench_window_end_ns,2331.25
dfu,bench_window_start_ns,455
dfu,cell_area_um2,7452.07
dfu,core_area_um2,15409.8
dfu,die_area_um2,15958.5
dfu,excepted_endpoints,4
dfu,exceptions,6
dfu,hold_slack_ns,0.01193
dfu,max_delays_ns,1.25
dfu,mul_cycles_times_digits,16
dfu,period_ns,1.25
dfu,power_mw,22.1975
dfu,setup_slack_ns,0.018038
dfu,synth_cells,53261
dfu,timed_endpoints,26550
dfu,wire_length_um,325339
dfu_eco,bench_addsub_ops_per_cycle,1
dfu_eco,bench_cycles,3993
dfu_eco,bench_issue_ops_per_cycle,0.25
dfu_eco,bench_load_ops_per_cycle,1
dfu_eco,bench_mul_cycles_per_op,8
dfu_eco,bench_mul_digits_per_cycle,2
dfu_eco,bench_window_end_ns,2331.25
dfu_eco,bench_window_start_ns,455
dfu_eco,cell_area_um2,7464.33
dfu_eco,core_area_um2,15409.8
dfu_eco,die_area_um2,15958.5
dfu_eco,excepted_endpoints,4
dfu_eco,exceptions,6
dfu_eco,hold_slack_ns,0.013788
dfu_eco,max_delays_ns,1.25
dfu_eco,mul_cycles_times_digits,16
dfu_eco,period_ns,1.25
dfu_eco,power_mw,22.4373
dfu_eco,setup_slack_ns,0.001089
dfu_eco,synth_cells,52932
dfu_eco,timed_endpoints,26488
dfu_eco,wire_length_um,341871
