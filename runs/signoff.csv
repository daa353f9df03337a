name,figure,value
psr_engine,bench_merge_line_cycles,623
psr_engine,bench_scanout_latency_cycles,8
psr_engine,bench_slices,4
psr_engine,cell_area_um2,1.22139e+06
psr_engine,core_area_um2,6.05105e+06
psr_engine,die_area_um2,6.24732e+06
psr_engine,excepted_endpoints,324
psr_engine,exceptions,26
psr_engine,hold_slack_ns,0.120426
psr_engine,max_delays_ns,61.608
psr_engine,merge_slice_cycles,2492
psr_engine,period_ns,10.526
psr_engine,power_mw,50.3826
psr_engine,setup_slack_ns,0.286581
psr_engine,synth_cells,64837
psr_engine,timed_endpoints,39755
psr_engine,wire_length_um,4.73976e+06
psr_engine_eco,bench_merge_line_cycles,623
psr_engine_eco,bench_scanout_latency_cycles,8
psr_engine_eco,bench_slices,4
psr_engine_eco,cell_area_um2,1.2217e+06
psr_engine_eco,core_area_um2,6.05105e+06
psr_engine_eco,die_area_um2,6.24732e+06
psr_engine_eco,excepted_endpoints,324
psr_engine_eco,exceptions,26
psr_engine_eco,hold_slack_ns,0.126194
psr_engine_eco,max_delays_ns,61.608
psr_engine_eco,merge_slice_cycles,2492
psr_engine_eco,period_ns,10.526
psr_engine_eco,power_mw,50.3846
psr_engine_eco,setup_slack_ns,0.286581
psr_engine_eco,synth_cells,64837
psr_engine_eco,timed_endpoints,39755
psr_engine_eco,wire_length_um,4.74829e+06
psr_engine_eco_rev2,bench_merge_line_cycles,623
psr_engine_eco_rev2,bench_scanout_latency_cycles,8
psr_engine_eco_rev2,bench_slices,4
psr_engine_eco_rev2,cell_area_um2,1.2217e+06
psr_engine_eco_rev2,core_area_um2,6.05105e+06
psr_engine_eco_rev2,die_area_um2,6.24732e+06
psr_engine_eco_rev2,excepted_endpoints,324
psr_engine_eco_rev2,exceptions,26
psr_engine_eco_rev2,hold_slack_ns,0.126105
psr_engine_eco_rev2,max_delays_ns,61.608
psr_engine_eco_rev2,merge_slice_cycles,2492
psr_engine_eco_rev2,period_ns,10.526
psr_engine_eco_rev2,power_mw,50.3865
psr_engine_eco_rev2,setup_slack_ns,0.286581
psr_engine_eco_rev2,synth_cells,64585
psr_engine_eco_rev2,timed_endpoints,39763
psr_engine_eco_rev2,wire_length_um,4.75018e+06
psr_engine_rev2,bench_merge_line_cycles,623
psr_engine_rev2,bench_scanout_latency_cycles,8
psr_engine_rev2,bench_slices,4
psr_engine_rev2,cell_area_um2,1.22139e+06
psr_engine_rev2,core_area_um2,6.05105e+06
psr_engine_rev2,die_area_um2,6.24732e+06
psr_engine_rev2,excepted_endpoints,324
psr_engine_rev2,exceptions,26
psr_engine_rev2,hold_slack_ns,0.120426
psr_engine_rev2,max_delays_ns,61.608
psr_engine_rev2,merge_slice_cycles,2492
psr_engine_rev2,period_ns,10.526
psr_engine_rev2,power_mw,50.3845
psr_engine_rev2,setup_slack_ns,0.286581
psr_engine_rev2,synth_cells,64585
psr_engine_rev2,timed_endpoints,39763
psr_engine_rev2,wire_length_um,4.74165e+06
