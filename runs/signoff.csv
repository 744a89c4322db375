name,figure,value
keflavik_dpd,bench_carrier_msps,245.76
keflavik_dpd,bench_injection_latency_cycles,15
keflavik_dpd,bench_injection_latency_skew_cycles,18
keflavik_dpd,bench_pairing_step_samples,0
keflavik_dpd,bench_release_spread_cycles,0.869
keflavik_dpd,cell_area_um2,16711.1
keflavik_dpd,core_area_um2,38150.6
keflavik_dpd,die_area_um2,39890.9
keflavik_dpd,excepted_endpoints,1200
keflavik_dpd,exceptions,20
keflavik_dpd,hold_slack_ns,0.005235
keflavik_dpd,logic_power_mw,27.6593
keflavik_dpd,max_delays_ns,23.6098
keflavik_dpd,period_ns,0.94118
keflavik_dpd,power_mw,93.3537
keflavik_dpd,setup_slack_ns,0.012357
keflavik_dpd,synth_cells,92712
keflavik_dpd,timed_endpoints,83722
keflavik_dpd,wire_length_um,601004
