# Resolved constraints in a plain timing session

# Read the corner's libraries, the netlist and its parasitics
foreach lib $env(READBACK_LIBS) {
    read_liberty $lib
}
puts "READBACK-LIBERTY done"
read_verilog $env(READBACK_NETLIST)
link_design $env(READBACK_TOP)
read_spef $env(READBACK_SPEF)

# Read the constraints
read_sdc $env(READBACK_SDC)
puts "READBACK-READ done"

# Report the worst paths of every group, and the totals
set delay [dict get {setup max hold min} $env(READBACK_CHECK)]
report_checks -path_delay $delay -group_path_count 5 -digits 4 > $env(READBACK_REPORT)
puts "READBACK-WNS [sta::time_sta_ui [sta::worst_slack_cmd $delay]]"
puts "READBACK-TNS [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]"
puts "READBACK-DONE"
