name,figure,value
sgm_slice,bench_block_drain_cycles,79
sgm_slice,bench_block_drain_cycles_all_slices,79
sgm_slice,bench_stride8_completion_cycles,144
sgm_slice,bench_sustained_entries_per_kcycle,7190
sgm_slice,bench_update_latency_ingress_to_write_max,11
sgm_slice,bench_update_latency_max,6
sgm_slice,cell_area_um2,4782.46
sgm_slice,core_area_um2,19560.8
sgm_slice,die_area_um2,20787.9
sgm_slice,excepted_endpoints,0
sgm_slice,exceptions,2
sgm_slice,hold_slack_ns,0.008784
sgm_slice,period_ns,1.111
sgm_slice,power_mw,66.0017
sgm_slice,setup_slack_ns,0.051544
sgm_slice,synth_cells,34139
sgm_slice,timed_endpoints,19076
sgm_slice,wire_length_um,283895
sgm_top,bench_block_drain_cycles,79
sgm_top,bench_block_drain_cycles_all_slices,79
sgm_top,bench_stride8_completion_cycles,144
sgm_top,bench_sustained_entries_per_kcycle,7190
sgm_top,bench_update_latency_ingress_to_write_max,11
sgm_top,bench_update_latency_max,6
sgm_top,cell_area_um2,13435.1
sgm_top,core_area_um2,217469
sgm_top,die_area_um2,221666
sgm_top,excepted_endpoints,10
sgm_top,exceptions,8
sgm_top,hold_slack_ns,-0.021763
sgm_top,max_delays_ns,12.7559
sgm_top,period_ns,1.111
sgm_top,power_mw,572.53
sgm_top,setup_slack_ns,0
sgm_top,synth_cells,50930
sgm_top,timed_endpoints,81803
sgm_top,wire_length_um,1.18304e+06
