// Unit comparison binds

// Place release 1.2's units beside the changed ones
bind dpd_inject inject_compare #(.CARRIER(CARRIER)) u_compare (.*);
bind dpd_basis basis_compare u_compare (.*);
bind dpd_xmix mixer_compare u_compare (.*);
bind dpd_lms lms_compare u_compare (.*);

// Count every clock gate's openings before and after the carriers start
bind dpd_clock_gate gate_count u_count (.*);
bind keflavik_dpd traffic_watch u_traffic (.*);
