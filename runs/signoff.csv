name,figure,value
tern_dpd,bench_cycles_per_sample,2
tern_dpd,bench_estimate_latency_cycles,11
tern_dpd,bench_sample_latency_cycles,11
tern_dpd,cell_area_um2,733645
tern_dpd,core_area_um2,2.04409e+06
tern_dpd,die_area_um2,2.10883e+06
tern_dpd,excepted_endpoints,368
tern_dpd,exceptions,16
tern_dpd,hold_slack_ns,0.090395
tern_dpd,max_delays_ns,7.3
tern_dpd,period_ns,7.3
tern_dpd,power_mw,19.8751
tern_dpd,setup_slack_ns,0.664944
tern_dpd,synth_cells,44527
tern_dpd,timed_endpoints,23196
tern_dpd,wire_length_um,2.55229e+06
