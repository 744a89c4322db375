# Block abstract and parasitics
source [file dirname [info script]]/settings.tcl

set views [flow_env VIEWS_DIR build/views]
set top $layout::flow(top)

# Open the layout as the final stage does
# The extraction depends on the libraries and layer settings in the session, and with both
# corners loaded and the kit's layer settings it gives the final stage's parasitics.
set_thread_count $layout::flow(threads)
flow_read_libs {slow fast}
read_db [flow_env VIEWS_LAYOUT $layout::flow(results)/final.odb]
flow_set_layers

# Extract the parasitics
# The kit's rules hold a single process model, so one SPEF serves every corner.
set rules $layout::flow(platform)/rcx_patterns.rules
set file [open $rules]
set models [regexp -all -line {^DensityModel\s} [read $file]]
close $file
if {$models != 1} {
    flow_fail "$rules holds $models process models, so each corner needs its own extraction"
}
set_extraction_rules_file $rules
extract_parasitics
write_spef $views/$top.spef
puts "VIEWS-SPEF [file tail $rules] holds one process model, $top.spef serves every corner"

# Open the M7 bands
# The bands are blockages for the block's own router. Left in place they would turn into
# obstructions of the abstract and close the bands to the top, so this session drops them.
set block [ord::get_db_block]
set opened 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        odb::dbObstruction_destroy $obstruction
        incr opened
    }
}
write_abstract_lef $views/$top.lef
puts "VIEWS-LEF $top.lef written without the $opened M7 band blockages"

puts "VIEWS-DONE abstract"
