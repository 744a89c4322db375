# Macro placement
source [file dirname [info script]]/settings.tcl

flow_open pins macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_macro {unit master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "^$unit\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_fail "[llength $found] instances of $master in $unit, expected one"
    }
    return [lindex $found 0]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place the rows
# The north row hangs from the core's top edge and the south row stands on its bottom edge.
set channels {}
foreach row {north south} {
    set x [expr {[um [$core xMin]] + $layout::macros(row_x)}]
    foreach {unit_a master_a unit_b master_b} $layout::macros($row) {
        set pair {}
        foreach unit [list $unit_a $unit_b] master [list $master_a $master_b] orient {MY R0} {
            set inst [find_macro $unit $master]
            set width [um [[$inst getMaster] getWidth]]
            set height [um [[$inst getMaster] getHeight]]
            if {$row eq "north"} {
                set y [expr {[um [$core yMax]] - $height}]
            } else {
                set y [um [$core yMin]]
            }
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
            set box [$inst getBBox]
            puts [format "FLOW-MACRO %s %s %s at %.3f %.3f" [$inst getName] $master \
                [dict get {R0 N MY FN} $orient] [um [$box xMin]] [um [$box yMin]]]
            lappend pair $inst
            set x [expr {$x + $width}]
            if {$orient eq "MY"} {
                set x [expr {$x + $layout::macros(channel)}]
            } else {
                set x [expr {$x + $layout::macros(pair_gap)}]
            }
        }
        lappend channels $row $pair
    }
}

# Check that every macro is legal
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
foreach inst $macro_insts {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        flow_fail "macro [$inst getName] is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        flow_fail "macro [$inst getName] stands [$inst getOrient], only N and FN are allowed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        flow_fail "macro [$inst getName] leaves the core"
    }
    foreach other $macro_insts {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            flow_fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Cut the rows around the macros and place the taps
tapcell -tapcell_master $layout::flow(tap) -endcap_master $layout::flow(tap) -distance $layout::macros(tap_distance) \
    -halo_width_x $layout::macros(halo) -halo_width_y $layout::macros(halo)

# Guide the macros' own registers into their channels
# A register whose output drives a macro input or whose input is a macro output joins the
# guide of the channel between the pair, with the inverters and buffers between them. A soft
# blockage over the channel's mouth keeps other logic out of it, so that the channel's wires
# can leave, and leaves room there for the buffers of later repairs.
set halo [expr {round($layout::macros(halo) * $dbu)}]
set mouth [expr {round($layout::macros(mouth_depth) * $dbu)}]
foreach {row pair} $channels {
    lassign $pair west east
    set x0 [expr {[[$west getBBox] xMax] + $halo}]
    set x1 [expr {[[$east getBBox] xMin] - $halo}]
    if {$row eq "north"} {
        set y1 [$core yMax]
        set y0 [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
        set mouth_box [list $x0 [expr {$y0 - $mouth}] $x1 $y0]
    } else {
        set y0 [$core yMin]
        set y1 [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
        set mouth_box [list $x0 $y1 $x1 [expr {$y1 + $mouth}]]
    }

    set name channel_[regsub -all {[./].*} [$west getName] {}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst $pair {
        foreach iterm [$inst getITerms] {
            foreach cell [flow_macro_cells [$iterm getNet] $inst] {
                if {[$cell getGroup] eq "NULL"} {
                    $group addInst $cell
                    incr members
                }
            }
        }
    }

    create_blockage -region [lmap value $mouth_box {um $value}] -soft
    puts [format "FLOW-MACRO %s %.2f um wide guides %d cells" $name [um [expr {$x1 - $x0}]] $members]
}

flow_save macros
