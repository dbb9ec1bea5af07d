name,figure,value
tmu_bank,bench_banks,3
tmu_bank,bench_hit_latency_cycles,8
tmu_bank,bench_ops_per_kcycle,969
tmu_bank,cell_area_um2,5250.08
tmu_bank,core_area_um2,13043.4
tmu_bank,die_area_um2,13238.3
tmu_bank,excepted_endpoints,0
tmu_bank,exceptions,2
tmu_bank,hold_slack_ns,0.013016
tmu_bank,period_ns,1.25
tmu_bank,power_mw,18.6138
tmu_bank,setup_slack_ns,0.010277
tmu_bank,synth_cells,30378
tmu_bank,timed_endpoints,25980
tmu_bank,wire_length_um,275398
