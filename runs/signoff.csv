name,figure,value
tmu_bank,bench_banks,3
tmu_bank,bench_hit_latency_cycles,8
tmu_bank,bench_ops_per_kcycle,863
tmu_bank,cell_area_um2,5450.35
tmu_bank,core_area_um2,13043.4
tmu_bank,die_area_um2,13238.3
tmu_bank,excepted_endpoints,0
tmu_bank,exceptions,2
tmu_bank,hold_slack_ns,0.007762
tmu_bank,period_ns,1.25
tmu_bank,power_mw,19.2629
tmu_bank,setup_slack_ns,0.013864
tmu_bank,synth_cells,30378
tmu_bank,timed_endpoints,26110
tmu_bank,wire_length_um,309859
tmu_top,bench_banks,3
tmu_top,bench_hit_latency_cycles,8
tmu_top,bench_ops_per_kcycle,969
tmu_top,cell_area_um2,5901.46
tmu_top,core_area_um2,59594.2
tmu_top,die_area_um2,60668.6
tmu_top,excepted_endpoints,16409
tmu_top,exceptions,22
tmu_top,hold_slack_ns,0.003189
tmu_top,max_delays_ns,1
tmu_top,multicycles,3
tmu_top,period_ns,1.25
tmu_top,power_mw,117.312
tmu_top,setup_slack_ns,0.006741
tmu_top,synth_cells,30273
tmu_top,throughput_ratio,1.292
tmu_top,timed_endpoints,16070
tmu_top,wire_length_um,617335
