name,figure,value
psr_engine,bench_merge_line_cycles,623
psr_engine,bench_scanout_latency_cycles,8
psr_engine,bench_slices,4
psr_engine,cell_area_um2,1.17308e+06
psr_engine,core_area_um2,6.05105e+06
psr_engine,die_area_um2,6.24732e+06
psr_engine,excepted_endpoints,324
psr_engine,exceptions,26
psr_engine,hold_slack_ns,0.124064
psr_engine,max_delays_ns,61.608
psr_engine,merge_slice_cycles,2492
psr_engine,period_ns,10.526
psr_engine,power_mw,25.9727
psr_engine,setup_slack_ns,0.43345
psr_engine,synth_cells,52256
psr_engine,timed_endpoints,40365
psr_engine,wire_length_um,4.61032e+06
psr_engine_eco,bench_merge_line_cycles,623
psr_engine_eco,bench_scanout_latency_cycles,8
psr_engine_eco,bench_slices,4
psr_engine_eco,cell_area_um2,1.17338e+06
psr_engine_eco,core_area_um2,6.05105e+06
psr_engine_eco,die_area_um2,6.24732e+06
psr_engine_eco,excepted_endpoints,324
psr_engine_eco,exceptions,26
psr_engine_eco,hold_slack_ns,0.124064
psr_engine_eco,max_delays_ns,61.608
psr_engine_eco,merge_slice_cycles,2492
psr_engine_eco,period_ns,10.526
psr_engine_eco,power_mw,25.9748
psr_engine_eco,setup_slack_ns,0.43345
psr_engine_eco,synth_cells,52256
psr_engine_eco,timed_endpoints,40365
psr_engine_eco,wire_length_um,4.61878e+06
