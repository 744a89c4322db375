name,figure,value
keflavik_dpd,bench_carrier_msps,245.76
keflavik_dpd,bench_injection_latency_cycles,15
keflavik_dpd,bench_injection_latency_skew_cycles,18
keflavik_dpd,bench_pairing_step_samples,0
keflavik_dpd,bench_release_spread_cycles,0.869
keflavik_dpd,cell_area_um2,16962.8
keflavik_dpd,core_area_um2,38150.6
keflavik_dpd,die_area_um2,39890.9
keflavik_dpd,excepted_endpoints,1200
keflavik_dpd,exceptions,20
keflavik_dpd,hold_slack_ns,0.006175
keflavik_dpd,max_delays_ns,23.6098
keflavik_dpd,period_ns,0.94118
keflavik_dpd,power_mw,100.622
keflavik_dpd,setup_slack_ns,0.029245
keflavik_dpd,synth_cells,96468
keflavik_dpd,timed_endpoints,83416
keflavik_dpd,wire_length_um,594981
keflavik_dpd_eco1,bench_carrier_msps,245.76
keflavik_dpd_eco1,bench_injection_latency_cycles,15
keflavik_dpd_eco1,bench_injection_latency_skew_cycles,18
keflavik_dpd_eco1,bench_pairing_step_samples,0
keflavik_dpd_eco1,bench_release_spread_cycles,0.869
keflavik_dpd_eco1,cell_area_um2,16971.8
keflavik_dpd_eco1,core_area_um2,38150.6
keflavik_dpd_eco1,die_area_um2,39890.9
keflavik_dpd_eco1,excepted_endpoints,1200
keflavik_dpd_eco1,exceptions,20
keflavik_dpd_eco1,hold_slack_ns,0.006212
keflavik_dpd_eco1,max_delays_ns,23.6098
keflavik_dpd_eco1,period_ns,0.94118
keflavik_dpd_eco1,power_mw,100.633
keflavik_dpd_eco1,setup_slack_ns,0.018716
keflavik_dpd_eco1,synth_cells,96046
keflavik_dpd_eco1,timed_endpoints,83424
keflavik_dpd_eco1,wire_length_um,595929
