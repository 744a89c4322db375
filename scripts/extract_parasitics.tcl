# Parasitics of the routed layout
source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the kit views and the layout; the layer settings need the Liberty's units, so the slow corner
# is read first
foreach lib $layout::flow(libs,slow) {
    read_liberty $lib
}
read_lef $layout::flow(tech_lef)
foreach lef [concat $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "extract: read [llength [[ord::get_db_block] getInsts]] instances from $::env(CHECK_DEF)"

# Extract with the kit's one set of rules, which serves every corner, and its via resistances
source $layout::flow(rc)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $layout::flow(platform)/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "extract: wrote $::env(CHECK_SPEF)"
