# Constraints on the synthesized netlist

proc sdc_progress {message} {
    puts "sdc: $message"
    flush stdout
}

# Read the slow corner and the netlist
foreach lib $env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $env(SDC_NETLIST)
link_design $env(SDC_TOP)
sdc_progress "read [llength [get_cells *]] cells of $env(SDC_NETLIST)"

# Read the constraints, and end with status 1 on an error
if {[catch {read_sdc $env(SDC_FILE)} message]} {
    puts "SDC-ERROR $message"
    exit 1
}
sdc_progress "read $env(SDC_FILE)"
puts "SDC-DONE"
