# Block abstract and netlist
source [file dirname [info script]]/settings.tcl

set views [flow_env VIEWS_DIR build/views]
set top $layout::flow(top)

# Open the layout as the final stage does
set_thread_count $layout::flow(threads)
flow_read_libs {slow fast}
read_db [flow_env VIEWS_LAYOUT $layout::flow(results)/final.odb]
flow_set_layers
set block [ord::get_db_block]

# Write the netlist of the cells that time
# Fillers, decaps and taps have no timing model, and a timer would read them as empty boxes.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $views/$top.v
puts "VIEWS-NETLIST $top.v written without [llength $physical] kinds of cell that have no timing model"

# Open the M7 bands
# The bands are blockages for the block's own router. Left in place they would turn into
# obstructions of the abstract and close the bands to the top, so this session drops them.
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
