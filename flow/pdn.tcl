# Power grid
source [file dirname [info script]]/settings.tcl

flow_open macros pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay the core grid
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width $layout::pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $layout::pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $layout::pdn(m5_width) -pitch $layout::pdn(m5_pitch) -offset $layout::pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $layout::pdn(m6_width) -pitch $layout::pdn(m6_pitch) -offset $layout::pdn(m6_offset)

# Double the M6 straps across the macro rows
# The register files draw the block's largest currents from columns 8.4 um wide, and the M6 straps carry
# that current sideways from the M7 straps, so each row of macros that holds a register file, with a
# margin on both sides, gets a second pair of M6 straps in each pitch, a quarter pitch from the first.
set m6_pitch [expr {round($layout::pdn(m6_pitch) * $dbu)}]
set m6_offset [expr {round($layout::pdn(m6_offset) * $dbu) + $m6_pitch / 4}]
set dense_margin [expr {round($layout::pdn(dense_margin) * $dbu)}]
set dense_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $layout::pdn(dense_macro)} continue
    set low [[$inst getBBox] yMin]
    set high [[$inst getBBox] yMax]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        if {[$box yMax] > $low && [$box yMin] < $high} {
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    lappend dense_rows [list [expr {$low - $dense_margin - [$core yMin]}] [expr {$high + $dense_margin - [$core yMin]}]]
}
if {[llength $dense_rows] != 2} {
    flow_fail "expected two macro rows with a $layout::pdn(dense_macro), found [llength $dense_rows]"
}
foreach row $dense_rows {
    lassign $row low high
    set low [expr {max($low, 0)}]
    set high [expr {min($high, [$core dy])}]
    set first [expr {$m6_offset + max(0, int(ceil(($low - $m6_offset) / double($m6_pitch)))) * $m6_pitch}]
    set count [expr {($high - $first) / $m6_pitch + 1}]
    puts "FLOW-PDN M6 straps doubled from [expr {($first + [$core yMin]) / double($dbu)}] um, $count pairs"
    add_pdn_stripe -grid core -layer M6 -width $layout::pdn(m6_width) -pitch $layout::pdn(m6_pitch) \
        -offset [expr {$first / double($dbu)}] -number_of_straps $count
}

# Put the M7 straps between the reserved bands
# VDD and VSS stand at a quarter and three quarters of each free span, one band pitch apart.
set m7_pitch [[[ord::get_db_tech] findLayer M7] getPitchX]
set band_width [expr {$layout::floorplan(m7_band_width) * $m7_pitch}]
set band_pitch [expr {$layout::floorplan(m7_band_pitch) * $m7_pitch}]
set free [expr {$band_pitch - $band_width}]
set strap [expr {round($layout::pdn(m7_width) * $dbu)}]
set first [expr {[$die xMin] + $band_width + $free / 4 - [$core xMin]}]
while {$first < 0} {
    incr first $band_pitch
}
add_pdn_stripe -grid core -layer M7 -width $layout::pdn(m7_width) \
    -spacing [expr {($free / 2 - $strap) / double($dbu)}] \
    -pitch [expr {$band_pitch / double($dbu)}] -offset [expr {$first / double($dbu)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's stock vias between M6 and M7 break the V6 cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $layout::pdn(m6_m7_cut_pitch)

# Strap every macro's M4 supply pins on M5
# The core's M5 straps stop a halo short of each macro, so that their ends keep their
# distance from the macro's own straps.
define_pdn_grid -name macros -macro -cells [join $layout::flow(macro_cells) |] -grid_over_pg_pins \
    -halo $layout::pdn(macro_halo)
add_pdn_stripe -grid macros -layer M5 -width $layout::pdn(m5_width) -pitch $layout::pdn(macro_m5_pitch) -offset $layout::pdn(macro_m5_offset)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check the grid
flow_check_supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $layout::flow(reports)/pdn_$net.rpt}]} {
        flow_fail "$net grid is not connected, see $layout::flow(reports)/pdn_$net.rpt"
    }
}

flow_save pdn
