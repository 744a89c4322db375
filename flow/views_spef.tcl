# Parasitics of the final layout
source [file dirname [info script]]/settings.tcl

set views [flow_env VIEWS_DIR build/views]
set top $layout::flow(top)

# Read the kit and the routed layout
# The layer settings need the Liberty's units, so the slow corner is read first.
foreach lib $layout::flow(libs,slow) {
    read_liberty $lib
}
read_lef $layout::flow(tech_lef)
foreach lef [concat $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
read_def [flow_env VIEWS_DEF $layout::flow(results)/final.def]

# Extract with the kit's via resistances
# The rules hold a single process model, so every corner gets the same parasitics.
set rules $layout::flow(platform)/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel\s} [read $file]]
close $file
if {$models != 1} {
    flow_fail "$rules holds $models process models, so each corner needs its own extraction"
}
source $layout::flow(rc)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set corners [flow_env VIEWS_CORNERS {ss tt ff}]
foreach corner $corners {
    write_spef $views/${top}_$corner.spef
}
puts "VIEWS-SPEF [file tail $rules] holds one process model, so the SPEF files of [join $corners {, }] are equal"

puts "VIEWS-DONE spef"
