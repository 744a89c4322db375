# Layout picture
source [file dirname [info script]]/settings.tcl

foreach lef [concat [list $layout::flow(tech_lef)] $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and the M7 straps
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Blockages/Routing false}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
