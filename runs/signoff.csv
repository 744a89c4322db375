name,figure,value
keflavik_dpd,bench_carrier_msps,245.76
keflavik_dpd,bench_injection_latency_cycles,15
keflavik_dpd,bench_injection_latency_skew_cycles,18
keflavik_dpd,bench_pairing_step_samples,0
keflavik_dpd,bench_release_spread_cycles,0.869
keflavik_dpd,cell_area_um2,17071.6
keflavik_dpd,core_area_um2,38150.6
keflavik_dpd,die_area_um2,39890.9
keflavik_dpd,excepted_endpoints,1200
keflavik_dpd,exceptions,16
keflavik_dpd,hold_slack_ns,0.004838
keflavik_dpd,logic_power_mw,29.0589
keflavik_dpd,max_delays_ns,23.6098
keflavik_dpd,period_ns,0.94118
keflavik_dpd,power_mw,94.7541
keflavik_dpd,setup_slack_ns,0.133976
keflavik_dpd,synth_cells,94532
keflavik_dpd,timed_endpoints,83830
keflavik_dpd,wire_length_um,611468
keflavik_dpd_1228,bench_carrier_msps,245.76
keflavik_dpd_1228,bench_injection_latency_cycles,15
keflavik_dpd_1228,bench_injection_latency_skew_cycles,18
keflavik_dpd_1228,bench_pairing_step_samples,0
keflavik_dpd_1228,bench_release_spread_cycles,0.834
keflavik_dpd_1228,cell_area_um2,17071.6
keflavik_dpd_1228,core_area_um2,38150.6
keflavik_dpd_1228,die_area_um2,39890.9
keflavik_dpd_1228,excepted_endpoints,1200
keflavik_dpd_1228,exceptions,16
keflavik_dpd_1228,hold_slack_ns,0.004838
keflavik_dpd_1228,logic_power_mw,30.0378
keflavik_dpd_1228,max_delays_ns,23.4824
keflavik_dpd_1228,period_ns,0.8138
keflavik_dpd_1228,power_mw,100.207
keflavik_dpd_1228,setup_slack_ns,0.010416
keflavik_dpd_1228,synth_cells,94532
keflavik_dpd_1228,timed_endpoints,83830
keflavik_dpd_1228,wire_length_um,611468
