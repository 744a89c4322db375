# Power of a stage's layout at SS
source [file join [file dirname [info script]] .. flow settings.tcl]

proc stage_progress {message} {
    puts "power: $message"
    flush stdout
}

set out $::env(STAGE_OUT)
set started [clock seconds]

# Read the slow corner's Liberty and the stage's layout
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_lef $layout::flow(tech_lef)
foreach lef [concat $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
stage_progress "read [llength [get_cells *]] cells from $::env(STAGE_DEF)"

# Read the functional constraints, with the clocks propagated behind a built tree
if {$::env(STAGE_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}

# Read the extracted wires, or estimate them from the placement
if {$::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
    stage_progress "read the parasitics in $::env(STAGE_SPEF)"
} else {
    source $layout::flow(rc)
    estimate_parasitics -placement
    stage_progress "estimated the parasitics from the placement"
}

foreach clock [all_clocks] {
    stage_progress "clock [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]"
}

# Report each window's power, overall and by instance
set cells [get_cells *]
foreach window $::env(STAGE_WINDOWS) {
    read_saif -scope keflavik_dpd_tb/dut $::env(STAGE_ACTIVITY)/$window.saif
    report_activity_annotation -report_unannotated > $out/$window.annotation.rpt
    report_power -digits 6 > $out/$window.power.rpt
    report_power -instances $cells -digits 6 > $out/$window.instances.rpt
    stage_progress "window $window reported after [expr {[clock seconds] - $started}] s"
}
stage_progress "session done"
