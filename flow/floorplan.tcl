# Floorplan
source [file dirname [info script]]/settings.tcl

set_thread_count $layout::flow(threads)
file mkdir $layout::flow(reports)

# Read the netlist
read_lef $layout::flow(tech_lef)
foreach lef $layout::flow(cell_lefs) {
    read_lef $lef
}
foreach lef $layout::flow(macro_lefs) {
    read_lef $lef
}
flow_read_libs slow
read_verilog $layout::flow(netlist)
link_design $layout::flow(top)
flow_read_sdc $layout::flow(reports)/floorplan.sdc.log

# Size the core
if {$layout::floorplan(rows) % 8 != 0} {
    flow_fail "the core needs a multiple of 8 rows to end on the M4 track grid"
}
flow_initialize_floorplan $layout::flow(site) $layout::floorplan(rows) $layout::floorplan(sites) \
    $layout::floorplan(core_space)
source $layout::flow(tracks)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Report the starting utilization, with every flop counted as its scan twin
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_extra 0.0
foreach {plain twin} $layout::scan(cells) {
    set plain_master [[ord::get_db] findMaster ${plain}_ASAP7_75t_L]
    set twin_master [[ord::get_db] findMaster ${twin}_ASAP7_75t_L]
    set extra($plain) [expr {([$twin_master getWidth] - [$plain_master getWidth]) * [$plain_master getHeight] / double($dbu * $dbu)}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFFHQNx\d)_} [$master getName] -> plain]} {
        incr flops
        set scan_extra [expr {$scan_extra + $extra($plain)}]
    }
}
set start [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOW-FLOORPLAN core %.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "FLOW-FLOORPLAN cells %d with %.1f um2, %d flops adding %.1f um2 as scan flops, macros %.1f um2" \
    $cells $cell_area $flops $scan_extra $macro_area]
puts [format "FLOW-FLOORPLAN starting utilization %.1f %%, target %.1f %%" $start $layout::floorplan(utilization)]

# Reserve the M7 bands
# A band runs the full height of the die, so the top's buses can cross the block on it.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [$m7 getPitchX]
set band_width [expr {$layout::floorplan(m7_band_width) * $m7_pitch}]
set band_pitch [expr {$layout::floorplan(m7_band_pitch) * $m7_pitch}]
set bands 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $band_pitch} {
    set x_end [expr {min($x + $band_width, [$die xMax])}]
    odb::dbObstruction_create $block $m7 $x [$die yMin] $x_end [$die yMax]
    incr bands
}
puts "FLOW-FLOORPLAN $bands M7 bands of $layout::floorplan(m7_band_width) tracks reserved"

flow_save floorplan
