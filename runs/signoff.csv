name,figure,value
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
