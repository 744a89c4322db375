# Clock tree synthesis
source [file dirname [info script]]/settings.tcl

flow_open detail_place cts {slow fast}

set block [ord::get_db_block]

# Estimate clock wires on M5
set_wire_rc -clock -layer $layout::cts(wire_layer)

set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Find the core sinks' centroid
set sinks [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    dict set sinks [$inst getName] [centre $inst]
}
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set sinks [[$iterm getInst] getName] [centre [$iterm getInst]]
    }
}
set sum_x 0.0
set sum_y 0.0
dict for {name spot} $sinks {
    set sum_x [expr {$sum_x + [lindex $spot 0]}]
    set sum_y [expr {$sum_y + [lindex $spot 1]}]
}
set sinks [dict size $sinks]
set hub_x [expr {$sum_x / $sinks}]
set hub_y [expr {$sum_y / $sinks}]

# Find where core_clk enters
# The footprint holds the pin below release 1.0's sink centroid, and the trunk runs from it to
# this netlist's centroid.
set port [$block findBTerm core_clk]
set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {[$shape xCenter] / double($dbu)}]
set pin_y [expr {[$shape yMax] / double($dbu)}]
puts [format "FLOW-CTS core_clk pin at x %.3f um, %.3f um from the centroid of %d sinks at %.1f %.1f um" \
    $pin_x [expr {$hub_x - $pin_x}] $sinks $hub_x $hub_y]

# Take the macros off the clock nets
# The tree builder would give the macros a tree of their own, clocked well before their
# registers, so their clock pins are hung on the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $layout::cts(macro_clock_pins) && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName]
            $iterm disconnect
        }
    }
    if {[llength $pins] > 0} {
        lappend macro_clocks $inst $pins
    }
}

# Lift the lane and Gray regions
# The tree builder keeps its buffers out of every region, so the lane trees would ring their receivers.
set lifted {}
foreach region [$block getRegions] {
    set name [$region getName]
    if {![regexp {^(lane|gray)_rx\d} $name]} {
        continue
    }
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set group [$block findGroup $name]
    lappend lifted $name $boxes [$group getInsts]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Lay the core trunk
# The trunk is common to every register, so its delay adds no OCV spread. The hub goes in after
# the root and takes over the root's output net, which is therefore named for the hub.
set root [insert_buffer -buffer_cell $layout::cts(root_buffer) -net core_clk \
    -location [list $pin_x [expr {$pin_y + $layout::cts(trunk_inset)}]] \
    -buffer_name clkbuf_trunk_root -net_name clknet_trunk_hub]
set root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
set hub [insert_buffer -buffer_cell $layout::cts(root_buffer) -net [$root_net getName] \
    -location [list $pin_x $hub_y] -buffer_name clkbuf_trunk_hub -net_name clknet_trunk]
set hub_net [[[$block findInst [get_full_name $hub]] findITerm Y] getNet]
puts [format "FLOW-CTS core_clk trunk of %.1f um from the pin to the hub, which drives %s" \
    [expr {$hub_y - $pin_y}] [$hub_net getName]]

# Build the trees
# The builder gets the clock sources, not the hub's net, because it leaves the nets behind the
# clock gates of a given net unbuilt.
flow_build_clock_trees $layout::cts(max_skew) -buf_list $layout::cts(buffers) \
    -root_buf $layout::cts(root_buffer) -sink_clustering_size $layout::cts(cluster_size) \
    -sink_clustering_max_diameter $layout::cts(cluster_diameter)

# Restore the regions and groups
foreach {name boxes members} $lifted {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    if {[regexp {^lane_rx(\d)$} $name -> lane]} {
        set nets [list [$block findNet lane_clk$lane]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} $master]} {
                    continue
                }
                if {[$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                }
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# Get the late clock arrival
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        flow_fail "no clock arrives at $pin"
    }
    return $late
}

# Time the built trees
# The macros are matched to their registers in the view that the repair and sign-off use. With the
# constraints of the unbuilt tree, u_capture0's clock came out 46 ps ahead of every register.
set ::clock_tree_built 1
flow_read_sdc $layout::flow(reports)/cts.built.sdc.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each macro beside its registers
# A macro clock pin loads as much as 60 flops, so it gets a buffer of its own.
foreach {inst pins} $macro_clocks {
    set leaves {}
    foreach iterm [$inst getITerms] {
        foreach cell [flow_macro_cells [$iterm getNet] $inst] {
            set clock_pin [$cell findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                dict lappend leaves [[$clock_pin getNet] getName] [$cell getName]/CLK
            }
        }
    }
    if {[dict size $leaves] == 0} {
        flow_fail "no registers found beside [$inst getName] to share their clock tree"
    }
    set registers {}
    dict for {net cells} $leaves {
        if {[llength $cells] > [llength $registers]} {
            set leaf_name $net
            set registers $cells
        }
    }
    set leaf [$block findNet $leaf_name]

    # Collect the ungated nets above the leaf
    # A macro must never sit behind a clock gate, since it needs its clock on cycles that no register
    # beside it loads. The climb passes a gate through its clock pin and keeps only the nets above the
    # topmost gate.
    set ancestors {}
    set gates 0
    set net $leaf
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set input [$driver findITerm CLK]
            set ancestors {}
            incr gates
        } else {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        lappend ancestors $net
    }
    set ancestors [lrange $ancestors 0 2]
    if {[llength $ancestors] == 0} {
        flow_fail "the clock leaf $leaf_name has no ungated buffer above it"
    }

    set loads {}
    foreach pin $pins {
        [$inst findITerm $pin] connect [lindex $ancestors 0]
        lappend loads [get_pins [$inst getName]/$pin]
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]
    set buffer [insert_buffer -buffer_cell [lindex $layout::cts(macro_buffers) end] -load_pins $loads \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]

    # Match the registers' arrival
    set target 0.0
    foreach register $registers {
        set target [expr {$target + [clock_arrival $register]}]
    }
    set target [expr {$target / [llength $registers]}]
    set best {}
    foreach net $ancestors {
        $input disconnect
        $input connect $net
        foreach size $layout::cts(macro_buffers) {
            replace_cell [get_full_name $buffer] $size
            estimate_parasitics -placement
            set gap [expr {[clock_arrival [get_full_name [lindex $loads 0]]] - $target}]
            if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
                set best [list $net $size $gap]
            }
        }
    }
    lassign $best net size gap
    $input disconnect
    $input connect $net
    replace_cell [get_full_name $buffer] $size
    puts [format "FLOW-CTS %s %s by %s under %s, %.1f ps from the mean arrival of %d registers behind %d gates" \
        [$inst getName] [join $pins /] $size [$net getName] $gap [llength $registers] $gates]
}

# Report the lane trees
for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    set ys {}
    set buffers 0
    set registers 0
    set nets [list [$block findNet lane_clk$lane]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set box [$inst getBBox]
            lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
            lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
            set output [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
            if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                incr buffers
                lappend nets [$output getNet]
            } else {
                incr registers
            }
        }
    }
    puts [format "FLOW-CTS lane_clk%d tree of %d buffers and %d sinks in x %.1f to %.1f, y %.1f to %.1f um" \
        $lane $buffers $registers [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Repair against the built trees
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $layout::cts(hold_margin)
flow_gather_gray
detailed_placement
check_placement -verbose -report_file_name $layout::flow(reports)/cts.placement.rpt

global_connect
flow_check_supplies

# Report trees and timing
estimate_parasitics -placement
report_cts -out_file $layout::flow(reports)/cts.tree.rpt
report_clock_skew > $layout::flow(reports)/cts.skew.rpt
report_clock_latency > $layout::flow(reports)/cts.latency.rpt
flow_check_constrained cts
flow_report_timing cts {max min}

flow_save cts
