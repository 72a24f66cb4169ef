name,figure,value
tern_dpd,bench_cycles_per_sample,2
tern_dpd,bench_estimate_latency_cycles,11
tern_dpd,bench_sample_latency_cycles,11
tern_dpd,cell_area_um2,729169
tern_dpd,core_area_um2,2.04409e+06
tern_dpd,die_area_um2,2.10883e+06
tern_dpd,excepted_endpoints,372
tern_dpd,exceptions,16
tern_dpd,hold_slack_ns,0.090921
tern_dpd,max_delays_ns,7.3
tern_dpd,period_ns,7.3
tern_dpd,power_mw,19.8903
tern_dpd,setup_slack_ns,0.587121
tern_dpd,synth_cells,44527
tern_dpd,timed_endpoints,23198
tern_dpd,wire_length_um,2.54762e+06
tern_dpd_eco,bench_cycles_per_sample,2
tern_dpd_eco,bench_estimate_latency_cycles,11
tern_dpd_eco,bench_sample_latency_cycles,11
tern_dpd_eco,cell_area_um2,731406
tern_dpd_eco,core_area_um2,2.04409e+06
tern_dpd_eco,die_area_um2,2.10883e+06
tern_dpd_eco,eco_cells_added_or_moved,208
tern_dpd_eco,excepted_endpoints,372
tern_dpd_eco,exceptions,16
tern_dpd_eco,hold_slack_ns,0.091169
tern_dpd_eco,max_delays_ns,7.3
tern_dpd_eco,period_ns,7.3
tern_dpd_eco,power_mw,19.9117
tern_dpd_eco,setup_slack_ns,0.482785
tern_dpd_eco,synth_cells,45048
tern_dpd_eco,timed_endpoints,23208
tern_dpd_eco,wire_length_um,2.57973e+06
