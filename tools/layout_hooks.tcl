# Layout tool procedures

# Size the core by rows and sites
proc flow_initialize_floorplan {site rows sites core_space} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

# Build the clock trees under a skew limit
proc flow_build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Name the extraction rules
proc flow_extraction_rules {file} {
    set_extraction_rules_file $file
}

# Repair timing on extracted wires
proc flow_repair_routed {hold_margin} {
    repair_routed_timing -hold_margin $hold_margin
}

# Count the wiring faults
proc flow_count_wiring_faults {} {
    return [check_wiring]
}

# Extract the wires for the timer
proc flow_extract_for_timing {} {
    extract_parasitics -for_timing
}

# Match a warning of a constraint that names nothing
proc flow_unmatched_constraint {line} {
    return [regexp {not found|does nothing|match(es|ed)? nothing} $line]
}
