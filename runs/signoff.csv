name,figure,value
tmu_slice,bench_arbiter_cycles,25
tmu_slice,bench_last_arrival_cycle,672
tmu_slice,bench_load_cycles,2736
tmu_slice,bench_migrate_cycles,911
tmu_slice,cell_area_um2,4235.04
tmu_slice,core_area_um2,16430.2
tmu_slice,die_area_um2,16572.2
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,6
tmu_slice,hold_slack_ns,0.006276
tmu_slice,period_ns,0.909
tmu_slice,power_mw,40.9753
tmu_slice,setup_slack_ns,0.002301
tmu_slice,synth_cells,22348
tmu_slice,timed_endpoints,35529
tmu_slice,wire_length_um,226944
tmu_top,bench_arbiter_cycles,25
tmu_top,bench_last_arrival_cycle,672
tmu_top,bench_load_cycles,2736
tmu_top,bench_migrate_cycles,911
tmu_top,cell_area_um2,4287.38
tmu_top,core_area_um2,164898
tmu_top,die_area_um2,164898
tmu_top,excepted_endpoints,2008
tmu_top,exceptions,18
tmu_top,hold_slack_ns,0.006331
tmu_top,max_delays_ns,0.909
tmu_top,period_ns,0.909
tmu_top,power_mw,351.102
tmu_top,setup_slack_ns,0.00193
tmu_top,synth_cells,24041
tmu_top,timed_endpoints,41149
tmu_top,wire_length_um,635676
