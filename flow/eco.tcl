# Engineering change on the routed design
source [file dirname [info script]]/settings.tcl

flow_open recover eco {slow fast} 1

# Apply the change scripts, if any are named
# A change script edits cells and connections only. The routes of the nets that it touches
# are redone here, and the wires of all other nets stay as they are.
set scripts [flow_env FLOW_ECO_SCRIPTS ""]
if {[llength $scripts] == 0} {
    puts "FLOW-ECO no change is asked for"
    flow_save eco
    exit
}

flow_extraction_rules $layout::flow(platform)/rcx_patterns.rules
remove_fillers
global_route -start_incremental
foreach script $scripts {
    puts "FLOW-ECO applying $script"
    source $script
}
detailed_placement
global_connect
global_route -end_incremental

# Route the touched nets again
lassign [split $layout::flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $layout::flow(reports)/eco.drc.rpt

filler_placement $layout::route(fillers)
global_connect
flow_check_supplies
check_placement -verbose -report_file_name $layout::flow(reports)/eco.placement.rpt
set faults [flow_count_wiring_faults]
if {$faults > 0} {
    flow_fail "$faults wiring faults"
}
drt::check_drc -output_file $layout::flow(reports)/eco.check_drc.rpt

flow_extract_for_timing
flow_check_constrained eco
flow_report_timing eco {max min}

flow_save eco
