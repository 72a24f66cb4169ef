name,figure,value
tern_dpd,bench_cycles_per_sample,2
tern_dpd,bench_estimate_latency_cycles,11
tern_dpd,bench_sample_latency_cycles,11
tern_dpd,cell_area_um2,745925
tern_dpd,core_area_um2,2.04409e+06
tern_dpd,die_area_um2,2.10883e+06
tern_dpd,excepted_endpoints,376
tern_dpd,exceptions,16
tern_dpd,hold_slack_ns,0.124268
tern_dpd,max_delays_ns,7.3
tern_dpd,period_ns,7.3
tern_dpd,power_mw,20.6518
tern_dpd,setup_slack_ns,0.400779
tern_dpd,synth_cells,44474
tern_dpd,timed_endpoints,23348
tern_dpd,wire_length_um,2.58738e+06
tern_dpd_150,bench_cycles_per_sample,2
tern_dpd_150,bench_estimate_latency_cycles,11
tern_dpd_150,bench_sample_latency_cycles,11
tern_dpd_150,cell_area_um2,753275
tern_dpd_150,core_area_um2,2.04409e+06
tern_dpd_150,die_area_um2,2.10883e+06
tern_dpd_150,excepted_endpoints,376
tern_dpd_150,exceptions,16
tern_dpd_150,hold_slack_ns,0.059317
tern_dpd_150,max_delays_ns,6.666
tern_dpd_150,period_ns,6.666
tern_dpd_150,power_mw,19.0505
tern_dpd_150,setup_slack_ns,0.110058
tern_dpd_150,synth_cells,45114
tern_dpd_150,timed_endpoints,23393
tern_dpd_150,wire_length_um,2.62802e+06
tern_dpd_compact,bench_cycles_per_sample,2
tern_dpd_compact,bench_estimate_latency_cycles,11
tern_dpd_compact,bench_sample_latency_cycles,11
tern_dpd_compact,cell_area_um2,760377
tern_dpd_compact,core_area_um2,1.7221e+06
tern_dpd_compact,die_area_um2,1.78084e+06
tern_dpd_compact,excepted_endpoints,376
tern_dpd_compact,exceptions,16
tern_dpd_compact,hold_slack_ns,0.054309
tern_dpd_compact,max_delays_ns,7.3
tern_dpd_compact,period_ns,7.3
tern_dpd_compact,power_mw,18.0072
tern_dpd_compact,setup_slack_ns,0.239265
tern_dpd_compact,synth_cells,44420
tern_dpd_compact,timed_endpoints,23393
tern_dpd_compact,wire_length_um,2.54147e+06
tern_dpd_deep,bench_cycles_per_sample,2
tern_dpd_deep,bench_estimate_latency_cycles,11
tern_dpd_deep,bench_sample_latency_cycles,11
tern_dpd_deep,cell_area_um2,786731
tern_dpd_deep,core_area_um2,2.59817e+06
tern_dpd_deep,die_area_um2,2.67094e+06
tern_dpd_deep,excepted_endpoints,536
tern_dpd_deep,exceptions,22
tern_dpd_deep,hold_slack_ns,0.059852
tern_dpd_deep,max_delays_ns,7.3
tern_dpd_deep,multicycles,3
tern_dpd_deep,period_ns,7.3
tern_dpd_deep,power_mw,20.4817
tern_dpd_deep,setup_slack_ns,0.476364
tern_dpd_deep,synth_cells,45186
tern_dpd_deep,timed_endpoints,24479
tern_dpd_deep,wire_length_um,2.73968e+06
tern_dpd_eco,bench_cycles_per_sample,2
tern_dpd_eco,bench_estimate_latency_cycles,11
tern_dpd_eco,bench_sample_latency_cycles,11
tern_dpd_eco,cell_area_um2,747883
tern_dpd_eco,core_area_um2,2.04409e+06
tern_dpd_eco,die_area_um2,2.10883e+06
tern_dpd_eco,eco_cells_added_or_moved,182
tern_dpd_eco,excepted_endpoints,376
tern_dpd_eco,exceptions,16
tern_dpd_eco,hold_slack_ns,0.124267
tern_dpd_eco,max_delays_ns,7.3
tern_dpd_eco,period_ns,7.3
tern_dpd_eco,power_mw,20.6663
tern_dpd_eco,setup_slack_ns,0.454074
tern_dpd_eco,synth_cells,44882
tern_dpd_eco,timed_endpoints,23358
tern_dpd_eco,wire_length_um,2.60298e+06
tern_dpd_metal,bench_cycles_per_sample,2
tern_dpd_metal,bench_estimate_latency_cycles,11
tern_dpd_metal,bench_sample_latency_cycles,11
tern_dpd_metal,cell_area_um2,747883
tern_dpd_metal,core_area_um2,2.04409e+06
tern_dpd_metal,die_area_um2,2.10883e+06
tern_dpd_metal,excepted_endpoints,376
tern_dpd_metal,exceptions,16
tern_dpd_metal,hold_slack_ns,0.12441
tern_dpd_metal,max_delays_ns,7.3
tern_dpd_metal,metal_cells_added,0
tern_dpd_metal,metal_cells_moved,0
tern_dpd_metal,metal_cells_removed,0
tern_dpd_metal,metal_cells_resized,0
tern_dpd_metal,period_ns,7.3
tern_dpd_metal,power_mw,20.6633
tern_dpd_metal,setup_slack_ns,0.453807
tern_dpd_metal,synth_cells,44964
tern_dpd_metal,timed_endpoints,23361
tern_dpd_metal,wire_length_um,2.60337e+06
