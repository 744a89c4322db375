# Final views
source [file dirname [info script]]/settings.tcl

flow_open eco final {slow fast} 1
flow_extraction_rules $layout::flow(platform)/rcx_patterns.rules

set results $layout::flow(results)
set top $layout::flow(top)

# Write the netlists, without and with supplies
flow_write_netlist $results/$top.v
write_verilog -include_pwr_gnd $results/$top.pg.v

# Write the constraints as the layout reads them, and the parasitics
write_sdc $results/$top.sdc
extract_parasitics
write_spef $results/$top.spef

# Report the final timing on the extracted wires
read_spef $results/$top.spef
flow_check_constrained final
flow_report_timing final {max min}
report_clock_skew > $layout::flow(reports)/final.skew.rpt
report_clock_latency > $layout::flow(reports)/final.latency.rpt
report_cell_usage -verbose > $layout::flow(reports)/final.cells.rpt

# Prepare the stream merge
# The kit's KLayout technology names its LEF files relative to the DEF's folder, so the
# merge gets a copy that names them by absolute path, else the vias are lost with only a warning.
set file [open $layout::flow(platform)/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lefs ""
foreach lef [concat [list $layout::flow(tech_lef)] $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lefs technology
set file [open $results/final.lyt w]
puts -nonewline $file $technology
close $file
set file [open $results/final.gds_inputs w]
puts $file [join [lmap gds $layout::flow(cell_gds) {file normalize $gds}] " "]
close $file

flow_save final
