# Keflavik-DPD layout constraints

# Time the functional mode
source constraints/func.sdc

# Free scan_en and test_mode, so that placement and repair also see the shift and
# bypass paths and mend their hold; sign-off times each mode with its own case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Launch both controls from every domain's mean arrival, since each reaches flops of all six clocks
set scan_controls [get_ports {scan_en test_mode}]
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 cfg_clk} {
    set_input_delay -clock $clock -add_delay 0 $scan_controls
}

# Give the controls the shift period for setup, because they are static within a mode and
# change only between modes; their hold check stays
set_max_delay 10000 -from $scan_controls
