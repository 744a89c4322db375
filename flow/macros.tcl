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

# Find a lane receiver's cells and the other registers of its lane clock
proc lane_cells {lane} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_lane_rx$lane\[./\]" [$inst getName]]} {
            lappend cells $inst
        }
    }
    foreach register [all_registers -clock [get_clocks lane_clk$lane] -cells] {
        lappend cells [$block findInst [get_full_name $register]]
    }
    return [lsort -unique $cells]
}

# Find a Gray pointer's source flops and first synchronizer stages, with the inverters
# and buffers between them and the gates that their nets drive
proc gray_cells {lane pointer} {
    set block [ord::get_db_block]
    set sources {}
    set stages {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^u_lane_rx$lane\\.${pointer}_gray\\\[\\d+\\\]" $name]} {
            lappend sources $inst
        } elseif {[regexp "^u_lane_rx$lane\\.g_${pointer}_gray_sync\\\[\\d+\\\]\\.u_sync\\.sync_stage1" $name]} {
            lappend stages $inst
        }
    }
    if {[llength $sources] == 0 || [llength $sources] != [llength $stages]} {
        flow_fail "lane $lane $pointer pointer: [llength $sources] source flops and [llength $stages] first stages"
    }
    set between {}
    foreach stage $stages {
        set net [[$stage findITerm D] getNet]
        for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || $driver in $sources || ![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            lappend between $driver
            set net [[$driver findITerm A] getNet]
        }
    }

    # Take in the gates on the bits' nets too, so that every bit's net stays in the box
    set loads {}
    foreach cell [concat $sources $between] {
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && ![regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
                    lappend loads $inst
                }
            }
        }
    }
    return [lsort -unique [concat $sources $stages $between $loads]]
}

proc snap {value step} {
    return [expr {round(double($value) / $step) * $step}]
}

# Place each lane receiver in a region of the west strip, within its band and facing its pins
# Each Gray pointer's source flops and first stages get a small box of their own in the
# middle of the region, so that their bit spread follows from the box and not from placement.
# The lane region leaves the boxes out, because the legalizer gives a site to one region only.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set lane_height [expr {[$core dy] / 4.0}]
set strip_x1 [expr {[$core xMin] + round($layout::macros(lane_width) * $dbu)}]
lassign $layout::macros(gray_box) gray_width gray_height
set gray_width [expr {round($gray_width * $dbu)}]
set gray_height [expr {round($gray_height * $dbu)}]
for {set lane 0} {$lane < 4} {incr lane} {
    set band_y1 [expr {[$core yMax] - round($lane * $lane_height)}]
    set band_y0 [expr {[$core yMax] - round(($lane + 1) * $lane_height)}]

    # Size the region for the receiver's cells at the lane density, centred on its pins
    set cells [lane_cells $lane]
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set height [expr {$area / ($strip_x1 - [$core xMin]) / $layout::macros(lane_density)}]
    set height [expr {int(ceil($height / $row_height)) * $row_height}]
    set pin_ys {}
    foreach port [get_ports [list lane${lane}_* lane_clk$lane lane_rst_n$lane]] {
        set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        lappend pin_ys [$box yCenter]
    }
    set centre [expr {double([::tcl::mathop::+ {*}$pin_ys]) / [llength $pin_ys]}]
    set y0 [expr {max($band_y0, min($centre - $height / 2, $band_y1 - $height))}]
    set y0 [expr {[$core yMin] + int(ceil(($y0 - [$core yMin]) / double($row_height))) * $row_height}]
    set y1 [expr {$y0 + $height}]

    set middle_x [expr {[$core xMin] + [snap [expr {($strip_x1 - [$core xMin] - $gray_width) / 2}] $site_width]}]
    set middle_y [expr {[$core yMin] + [snap [expr {($y0 + $y1) / 2 - [$core yMin]}] $row_height]}]
    set grouped {}
    foreach pointer {write read} box_y0 [list $middle_y [expr {$middle_y - $gray_height}]] {
        set name gray_rx${lane}_$pointer
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $middle_x $box_y0 [expr {$middle_x + $gray_width}] [expr {$box_y0 + $gray_height}]
        set group [odb::dbGroup_create $region $name]
        set pointer_cells [gray_cells $lane $pointer]
        foreach cell $pointer_cells {
            $group addInst $cell
        }
        lappend grouped {*}$pointer_cells
        puts [format "FLOW-MACRO %s at %.3f %.3f holds %d cells" $name [um $middle_x] [um $box_y0] [llength $pointer_cells]]
    }

    set name lane_rx$lane
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set gray_x1 [expr {$middle_x + $gray_width}]
    set gray_y0 [expr {$middle_y - $gray_height}]
    set gray_y1 [expr {$middle_y + $gray_height}]
    foreach {box_x0 box_y0 box_x1 box_y1} [list \
        [$core xMin] $y0 $strip_x1 $gray_y0 \
        [$core xMin] $gray_y1 $strip_x1 $y1 \
        [$core xMin] $gray_y0 $middle_x $gray_y1 \
        $gray_x1 $gray_y0 $strip_x1 $gray_y1] {
        odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach cell $cells {
        if {$cell ni $grouped && [$cell getGroup] eq "NULL"} {
            $group addInst $cell
            incr members
        }
    }
    puts [format "FLOW-MACRO %s from %.3f %.3f to %.3f %.3f holds %d cells of %.1f um2" $name \
        [um [$core xMin]] [um $y0] [um $strip_x1] [um $y1] $members [expr {$area / $dbu / $dbu}]]
}

flow_save macros
