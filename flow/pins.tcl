# Pin placement
source [file dirname [info script]]/settings.tcl

flow_open floorplan pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach side {xMin yMin xMax yMax} {
    set core_$side [expr {[$core $side] / double($dbu)}]
    set die_$side [expr {[$die $side] / double($dbu)}]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {[llength $names] == 0} {
        flow_fail "no ports match $patterns"
    }
    return $names
}

# Find the east end of the macro rows
set row_end [expr {$core_xMin + $layout::macros(row_x) + 2 * $layout::macros(channel) + $layout::macros(pair_gap)}]
foreach {unit master} $layout::macros(north) {
    set row_end [expr {$row_end + [[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
}
set east_of_rows [expr {$row_end + $layout::pins(corner_keepout)}]
set east_end [expr {$die_xMax - $layout::pins(corner_keepout)}]

# Put the lanes on the west edge, lane 0 at the top
set lane_height [expr {($core_yMax - $core_yMin) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {$core_yMax - $lane * $lane_height}]
    set_io_pin_constraint -region left:[expr {$top - $lane_height}]-$top \
        -pin_names [port_names [list lane${lane}_* lane_clk$lane lane_rst_n$lane]]
}

# Put the carrier inputs on the north edge, east of the band 0 macros
set span [expr {($east_end - $east_of_rows) / 4.0}]
for {set carrier 0} {$carrier < 4} {incr carrier} {
    set west [expr {$east_of_rows + $carrier * $span}]
    set_io_pin_constraint -region top:$west-[expr {$west + $span}] \
        -pin_names [port_names s_axis_c${carrier}_*]
}

# Put the carrier outputs on the east edge, band 0 north and band 1 south
set span [expr {($core_yMax - $core_yMin) / 4.0}]
for {set carrier 0} {$carrier < 4} {incr carrier} {
    set top [expr {$core_yMax - $carrier * $span}]
    set_io_pin_constraint -region right:[expr {$top - $span}]-$top \
        -pin_names [port_names m_axis_c${carrier}_*]
}

# Put the register port, resets, clocks and scan on the south edge, east of the band 1 macros
set middle [expr {($east_of_rows + $east_end) / 2.0}]
set_io_pin_constraint -region bottom:$east_of_rows-$middle \
    -pin_names [port_names {reg_* cfg_clk cfg_rst_n}]
set_io_pin_constraint -region bottom:$middle-$east_end \
    -pin_names [port_names {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}]

place_pins -hor_layers $layout::pins(hor_layer) -ver_layers $layout::pins(ver_layer) \
    -corner_avoidance $layout::pins(corner_keepout)

flow_save pins
