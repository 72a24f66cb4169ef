name,figure,value
tern_dpd,bench_cycles_per_sample,2
tern_dpd,bench_estimate_latency_cycles,11
tern_dpd,bench_sample_latency_cycles,11
tern_dpd,cell_area_um2,746480
tern_dpd,core_area_um2,2.04409e+06
tern_dpd,die_area_um2,2.10883e+06
tern_dpd,excepted_endpoints,372
tern_dpd,exceptions,16
tern_dpd,hold_slack_ns,0.090446
tern_dpd,max_delays_ns,7.3
tern_dpd,period_ns,7.3
tern_dpd,power_mw,20.5966
tern_dpd,setup_slack_ns,0.213444
tern_dpd,synth_cells,44571
tern_dpd,timed_endpoints,23342
tern_dpd,wire_length_um,2.59069e+06
tern_dpd_150,bench_cycles_per_sample,2
tern_dpd_150,bench_estimate_latency_cycles,11
tern_dpd_150,bench_sample_latency_cycles,11
tern_dpd_150,cell_area_um2,760760
tern_dpd_150,core_area_um2,2.04409e+06
tern_dpd_150,die_area_um2,2.10883e+06
tern_dpd_150,excepted_endpoints,372
tern_dpd_150,exceptions,16
tern_dpd_150,hold_slack_ns,0.104157
tern_dpd_150,max_delays_ns,6.666
tern_dpd_150,period_ns,6.666
tern_dpd_150,power_mw,19.2299
tern_dpd_150,setup_slack_ns,0.104309
tern_dpd_150,synth_cells,45340
tern_dpd_150,timed_endpoints,23357
tern_dpd_150,wire_length_um,2.59526e+06
tern_dpd_compact,bench_cycles_per_sample,2
tern_dpd_compact,bench_estimate_latency_cycles,11
tern_dpd_compact,bench_sample_latency_cycles,11
tern_dpd_compact,cell_area_um2,758757
tern_dpd_compact,core_area_um2,1.7221e+06
tern_dpd_compact,die_area_um2,1.78084e+06
tern_dpd_compact,excepted_endpoints,372
tern_dpd_compact,exceptions,16
tern_dpd_compact,hold_slack_ns,0.082851
tern_dpd_compact,max_delays_ns,7.3
tern_dpd_compact,period_ns,7.3
tern_dpd_compact,power_mw,17.7787
tern_dpd_compact,setup_slack_ns,0.003841
tern_dpd_compact,synth_cells,44408
tern_dpd_compact,timed_endpoints,23387
tern_dpd_compact,wire_length_um,2.5278e+06
tern_dpd_deep,bench_cycles_per_sample,2
tern_dpd_deep,bench_estimate_latency_cycles,11
tern_dpd_deep,bench_sample_latency_cycles,11
tern_dpd_deep,cell_area_um2,780598
tern_dpd_deep,core_area_um2,2.59817e+06
tern_dpd_deep,die_area_um2,2.67094e+06
tern_dpd_deep,excepted_endpoints,532
tern_dpd_deep,exceptions,22
tern_dpd_deep,hold_slack_ns,0.088819
tern_dpd_deep,max_delays_ns,7.3
tern_dpd_deep,multicycles,3
tern_dpd_deep,period_ns,7.3
tern_dpd_deep,power_mw,20.4014
tern_dpd_deep,setup_slack_ns,0.478436
tern_dpd_deep,synth_cells,45051
tern_dpd_deep,timed_endpoints,24473
tern_dpd_deep,wire_length_um,2.68419e+06
tern_dpd_eco,bench_cycles_per_sample,2
tern_dpd_eco,bench_estimate_latency_cycles,11
tern_dpd_eco,bench_sample_latency_cycles,11
tern_dpd_eco,cell_area_um2,748438
tern_dpd_eco,core_area_um2,2.04409e+06
tern_dpd_eco,die_area_um2,2.10883e+06
tern_dpd_eco,eco_cells_added_or_moved,182
tern_dpd_eco,excepted_endpoints,372
tern_dpd_eco,exceptions,16
tern_dpd_eco,hold_slack_ns,0.090549
tern_dpd_eco,max_delays_ns,7.3
tern_dpd_eco,period_ns,7.3
tern_dpd_eco,power_mw,20.6124
tern_dpd_eco,setup_slack_ns,0.412531
tern_dpd_eco,synth_cells,44530
tern_dpd_eco,timed_endpoints,23352
tern_dpd_eco,wire_length_um,2.60733e+06
tern_dpd_metal,bench_cycles_per_sample,2
tern_dpd_metal,bench_estimate_latency_cycles,11
tern_dpd_metal,bench_sample_latency_cycles,11
tern_dpd_metal,cell_area_um2,748438
tern_dpd_metal,core_area_um2,2.04409e+06
tern_dpd_metal,die_area_um2,2.10883e+06
tern_dpd_metal,excepted_endpoints,372
tern_dpd_metal,exceptions,16
tern_dpd_metal,hold_slack_ns,0.090549
tern_dpd_metal,max_delays_ns,7.3
tern_dpd_metal,metal_cells_added,0
tern_dpd_metal,metal_cells_moved,0
tern_dpd_metal,metal_cells_removed,0
tern_dpd_metal,metal_cells_resized,0
tern_dpd_metal,period_ns,7.3
tern_dpd_metal,power_mw,20.6084
tern_dpd_metal,setup_slack_ns,0.412531
tern_dpd_metal,synth_cells,44843
tern_dpd_metal,timed_endpoints,23355
tern_dpd_metal,wire_length_um,2.60757e+06
