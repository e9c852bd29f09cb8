name,figure,value
vrc_slice,cell_area_um2,5067.06
vrc_slice,core_area_um2,16010.9
vrc_slice,die_area_um2,16206.2
vrc_slice,excepted_endpoints,0
vrc_slice,exceptions,2
vrc_slice,hold_slack_ns,0.003957
vrc_slice,period_ns,0.937
vrc_slice,power_mw,59.2204
vrc_slice,setup_slack_ns,0.065158
vrc_slice,synth_cells,20904
vrc_slice,timed_endpoints,36156
vrc_slice,wire_length_um,269210
vrc_top,bench_hit_triangles_per_clock,1
vrc_top,bench_hit_window_end_ns,4061.4
vrc_top,bench_hit_window_start_ns,2477.9
vrc_top,bench_lookup_latency_cycles,8
vrc_top,bench_miss_rate_fraction,0.9646
vrc_top,bench_retire_latency_cycles,9
vrc_top,bench_single_slice_miss_fraction_r100,0.9141
vrc_top,bench_single_slice_miss_fraction_r48,0.8108
vrc_top,cell_area_um2,9195.55
vrc_top,core_area_um2,199950
vrc_top,die_area_um2,199950
vrc_top,excepted_endpoints,360
vrc_top,exceptions,12
vrc_top,hold_slack_ns,0.011036
vrc_top,max_delays_ns,12.5689
vrc_top,period_ns,0.937
vrc_top,power_mw,488.873
vrc_top,setup_slack_ns,0.03306
vrc_top,synth_cells,40351
vrc_top,timed_endpoints,47583
vrc_top,wire_length_um,929032
