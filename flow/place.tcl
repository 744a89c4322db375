# Placement
source [file dirname [info script]]/settings.tcl

set stage [flow_env FLOW_STAGE global_place]

if {$stage eq "global_place"} {
    flow_open scan_swap $stage

    # Buffer every data port, so that each one sees a single cell of the block
    buffer_ports -inputs -outputs

    # Place with timing and routes in view
    global_placement -timing_driven -routability_driven -density $layout::place(density) \
        -overflow $layout::place(overflow)
    flow_gather_gray

    estimate_parasitics -placement
    flow_check_constrained $stage {SI SE}
    flow_report_timing $stage
    flow_save $stage
    exit
}

flow_open scan_stitch $stage

# Repair and legalize
# Legalizing moves the few cells that global placement left over the macros by up to 30 um,
# which lengthens some late paths, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_design
flow_gather_gray
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
flow_gather_gray
detailed_placement
check_placement -verbose -report_file_name $layout::flow(reports)/$stage.placement.rpt

global_connect
flow_check_supplies

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
flow_check_constrained $stage
flow_report_timing $stage
report_cell_usage > $layout::flow(reports)/$stage.cells.rpt

flow_write_netlist $layout::flow(results)/$stage.v
flow_save $stage
