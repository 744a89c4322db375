# Keflavik-DPD layout constraints

# Time the functional mode
source constraints/func.sdc

# Free scan_en and test_mode, so that placement and repair also see the shift and
# bypass paths and mend their hold; sign-off times each mode with its own case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
