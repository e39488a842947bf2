name,figure,value
tce,bench_cycles,14612
tce,bench_idle_end_ns,6284.55
tce,bench_idle_start_ns,284.55
tce,bench_idle_token_duty_pct,0
tce,bench_macs_per_cycle,252.286
tce,bench_partial_end_ns,7504.7
tce,bench_partial_start_ns,302.7
tce,bench_partial_token_duty_pct,49.986
tce,bench_sparse_cycles,6111
tce,bench_sparse_efficiency_pct,99.836
tce,bench_sparse_planned_cycles,6101
tce,bench_workload_end_ns,15682.7
tce,bench_workload_start_ns,1071.7
tce,cell_area_um2,5365
tce,core_area_um2,169086
tce,die_area_um2,169086
tce,excepted_endpoints,80
tce,exceptions,14
tce,hold_slack_ns,0.004784
tce,max_delays_ns,1
tce,period_ns,1
tce,power_mw,244.698
tce,setup_slack_ns,0.036102
tce,synth_cells,21471
tce,timed_endpoints,35896
tce,wire_length_um,1.07393e+06
tce_counters,bench_cycles,14612
tce_counters,bench_idle_end_ns,6307.8
tce_counters,bench_idle_start_ns,307.8
tce_counters,bench_idle_token_duty_pct,0
tce_counters,bench_macs_per_cycle,252.286
tce_counters,bench_partial_end_ns,7504.7
tce_counters,bench_partial_start_ns,309.7
tce_counters,bench_partial_token_duty_pct,50.035
tce_counters,bench_sparse_cycles,6111
tce_counters,bench_sparse_efficiency_pct,99.836
tce_counters,bench_sparse_planned_cycles,6101
tce_counters,bench_workload_end_ns,15690.7
tce_counters,bench_workload_start_ns,1079.7
tce_counters,cell_area_um2,5459.52
tce_counters,core_area_um2,169086
tce_counters,die_area_um2,169086
tce_counters,excepted_endpoints,268
tce_counters,exceptions,14
tce_counters,hold_slack_ns,0.004784
tce_counters,max_delays_ns,1
tce_counters,period_ns,1
tce_counters,power_mw,244.876
tce_counters,setup_slack_ns,0.036103
tce_counters,synth_cells,21996
tce_counters,timed_endpoints,36506
tce_counters,wire_length_um,1.08147e+06
tce_framing,bench_cycles,14612
tce_framing,bench_idle_end_ns,6307.8
tce_framing,bench_idle_start_ns,307.8
tce_framing,bench_idle_token_duty_pct,0
tce_framing,bench_macs_per_cycle,252.286
tce_framing,bench_partial_end_ns,7504.7
tce_framing,bench_partial_start_ns,309.7
tce_framing,bench_partial_token_duty_pct,50.035
tce_framing,bench_sparse_cycles,6111
tce_framing,bench_sparse_efficiency_pct,99.836
tce_framing,bench_sparse_planned_cycles,6101
tce_framing,bench_workload_end_ns,15690.7
tce_framing,bench_workload_start_ns,1079.7
tce_framing,cell_area_um2,5588.25
tce_framing,core_area_um2,169086
tce_framing,die_area_um2,169086
tce_framing,excepted_endpoints,272
tce_framing,exceptions,14
tce_framing,hold_slack_ns,0.004784
tce_framing,max_delays_ns,1
tce_framing,period_ns,1
tce_framing,power_mw,243.009
tce_framing,setup_slack_ns,0.013292
tce_framing,synth_cells,21968
tce_framing,timed_endpoints,36526
tce_framing,wire_length_um,1.0829e+06
tce_recovery,bench_cycles,14612
tce_recovery,bench_idle_end_ns,6307.8
tce_recovery,bench_idle_start_ns,307.8
tce_recovery,bench_idle_token_duty_pct,0
tce_recovery,bench_macs_per_cycle,252.286
tce_recovery,bench_partial_end_ns,7504.7
tce_recovery,bench_partial_start_ns,309.7
tce_recovery,bench_partial_token_duty_pct,50.035
tce_recovery,bench_sparse_cycles,6111
tce_recovery,bench_sparse_efficiency_pct,99.836
tce_recovery,bench_sparse_planned_cycles,6101
tce_recovery,bench_workload_end_ns,15690.7
tce_recovery,bench_workload_start_ns,1079.7
tce_recovery,cell_area_um2,5459.52
tce_recovery,core_area_um2,169086
tce_recovery,die_area_um2,169086
tce_recovery,excepted_endpoints,268
tce_recovery,exceptions,14
tce_recovery,hold_slack_ns,0.004784
tce_recovery,max_delays_ns,1
tce_recovery,period_ns,1
tce_recovery,power_mw,242.993
tce_recovery,setup_slack_ns,0.013284
tce_recovery,synth_cells,21996
tce_recovery,timed_endpoints,36506
tce_recovery,wire_length_um,1.08147e+06
tce_resets,bench_cycles,14612
tce_resets,bench_idle_end_ns,6307.8
tce_resets,bench_idle_start_ns,307.8
tce_resets,bench_idle_token_duty_pct,0
tce_resets,bench_macs_per_cycle,252.286
tce_resets,bench_partial_end_ns,7504.7
tce_resets,bench_partial_start_ns,309.7
tce_resets,bench_partial_token_duty_pct,50.035
tce_resets,bench_sparse_cycles,6111
tce_resets,bench_sparse_efficiency_pct,99.836
tce_resets,bench_sparse_planned_cycles,6101
tce_resets,bench_workload_end_ns,15690.7
tce_resets,bench_workload_start_ns,1079.7
tce_resets,cell_area_um2,5588.25
tce_resets,core_area_um2,169086
tce_resets,die_area_um2,169086
tce_resets,excepted_endpoints,274
tce_resets,exceptions,16
tce_resets,hold_slack_ns,0.004784
tce_resets,max_delays_ns,1.5
tce_resets,period_ns,1
tce_resets,power_mw,243.009
tce_resets,setup_slack_ns,0.013292
tce_resets,synth_cells,22045
tce_resets,timed_endpoints,36526
tce_resets,wire_length_um,1.08312e+06
tce_spares,bench_cycles,14612
tce_spares,bench_idle_end_ns,6307.8
tce_spares,bench_idle_start_ns,307.8
tce_spares,bench_idle_token_duty_pct,0
tce_spares,bench_macs_per_cycle,252.286
tce_spares,bench_partial_end_ns,7504.7
tce_spares,bench_partial_start_ns,309.7
tce_spares,bench_partial_token_duty_pct,50.035
tce_spares,bench_sparse_cycles,6111
tce_spares,bench_sparse_efficiency_pct,99.836
tce_spares,bench_sparse_planned_cycles,6101
tce_spares,bench_workload_end_ns,15690.7
tce_spares,bench_workload_start_ns,1079.7
tce_spares,cell_area_um2,5588.25
tce_spares,core_area_um2,169086
tce_spares,die_area_um2,169086
tce_spares,excepted_endpoints,268
tce_spares,exceptions,14
tce_spares,hold_slack_ns,0.004784
tce_spares,max_delays_ns,1
tce_spares,period_ns,1
tce_spares,power_mw,243
tce_spares,setup_slack_ns,0.013292
tce_spares,synth_cells,21996
tce_spares,timed_endpoints,36506
tce_spares,wire_length_um,1.08169e+06
tce_tile,bench_cycles,14612
tce_tile,bench_macs_per_cycle,252.286
tce_tile,bench_workload_end_ns,15682.7
tce_tile,bench_workload_start_ns,1071.7
tce_tile,cell_area_um2,2755.45
tce_tile,core_area_um2,4365.25
tce_tile,die_area_um2,4661.28
tce_tile,excepted_endpoints,0
tce_tile,exceptions,2
tce_tile,hold_slack_ns,0.005268
tce_tile,period_ns,1
tce_tile,power_mw,4.95374
tce_tile,setup_slack_ns,0.014616
tce_tile,synth_cells,12194
tce_tile,timed_endpoints,18132
tce_tile,wire_length_um,90573.8
tce_tile_recovery,bench_cycles,14612
tce_tile_recovery,bench_macs_per_cycle,252.286
tce_tile_recovery,bench_workload_end_ns,15682.7
tce_tile_recovery,bench_workload_start_ns,1071.7
tce_tile_recovery,cell_area_um2,2755.45
tce_tile_recovery,core_area_um2,4365.25
tce_tile_recovery,die_area_um2,4661.28
tce_tile_recovery,excepted_endpoints,0
tce_tile_recovery,exceptions,2
tce_tile_recovery,hold_slack_ns,0.005192
tce_tile_recovery,period_ns,1
tce_tile_recovery,power_mw,4.87069
tce_tile_recovery,setup_slack_ns,0.014621
tce_tile_recovery,synth_cells,12194
tce_tile_recovery,timed_endpoints,18132
tce_tile_recovery,wire_length_um,90573.8
tce_tile_spares,bench_cycles,14612
tce_tile_spares,bench_macs_per_cycle,252.286
tce_tile_spares,bench_workload_end_ns,15682.7
tce_tile_spares,bench_workload_start_ns,1071.7
tce_tile_spares,cell_area_um2,2793.59
tce_tile_spares,core_area_um2,4365.25
tce_tile_spares,die_area_um2,4661.28
tce_tile_spares,excepted_endpoints,0
tce_tile_spares,exceptions,2
tce_tile_spares,hold_slack_ns,0.005191
tce_tile_spares,period_ns,1
tce_tile_spares,power_mw,4.87103
tce_tile_spares,setup_slack_ns,0.014477
tce_tile_spares,synth_cells,12194
tce_tile_spares,timed_endpoints,18132
tce_tile_spares,wire_length_um,90639.6
