# Netlist of a stage's layout
source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the kit views and the stage's DEF
foreach lib $layout::flow(libs,slow) {
    read_liberty $lib
}
read_lef $layout::flow(tech_lef)
foreach lef [concat $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
puts "power: read [llength [[ord::get_db_block] getInsts]] instances from $::env(STAGE_DEF)"

# Write it with the final stage's own procedure
flow_write_netlist $::env(STAGE_NETLIST)
puts "power: wrote $::env(STAGE_NETLIST)"
