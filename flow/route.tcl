# Routing
source [file dirname [info script]]/settings.tcl

set stage [flow_env FLOW_STAGE global_route]

proc set_adjustments {} {
    foreach {layer share} $layout::route(adjustments) {
        set_global_routing_layer_adjustment $layer $share
    }
}

if {$stage eq "global_route"} {
    flow_open cts $stage {slow fast} 1
    set_adjustments

    # Route globally and repair on the routes
    global_route -congestion_report_file $layout::flow(reports)/global_route.congestion.rpt
    estimate_parasitics -global_routing
    repair_timing -setup
    repair_timing -hold -hold_margin $layout::route(hold_margin)
    flow_gather_gray
    detailed_placement
    check_placement -verbose -report_file_name $layout::flow(reports)/$stage.placement.rpt
    global_connect
    flow_check_supplies
    global_route -congestion_report_file $layout::flow(reports)/global_route.congestion.rpt

    estimate_parasitics -global_routing
    flow_check_constrained $stage
    flow_report_timing $stage {max min}
    flow_save $stage
    exit
}

flow_open global_route $stage {slow fast} 1
set_adjustments
flow_extraction_rules $layout::flow(platform)/rcx_patterns.rules

# Route in detail
lassign [split $layout::flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $layout::flow(reports)/route.drc.rpt

# Repair on extracted wires
flow_repair_routed $layout::route(hold_margin)

# Fill the rows
filler_placement $layout::route(fillers)
global_connect
flow_check_supplies
check_placement -verbose -report_file_name $layout::flow(reports)/$stage.placement.rpt

# Check the wires
set faults [flow_count_wiring_faults]
if {$faults > 0} {
    flow_fail "$faults wiring faults"
}
drt::check_drc -output_file $layout::flow(reports)/route.check_drc.rpt
set antennas [check_antennas -report_file $layout::flow(reports)/route.antenna.rpt]
puts "FLOW-ROUTE $antennas antenna violations"

# Report timing on extracted wires
flow_extract_for_timing
flow_check_constrained $stage
flow_report_timing $stage {max min}
report_clock_skew > $layout::flow(reports)/route.skew.rpt
report_clock_latency > $layout::flow(reports)/route.latency.rpt

flow_save $stage
