# Clock tree synthesis
source [file dirname [info script]]/settings.tcl

flow_open detail_place cts {slow fast}

set block [ord::get_db_block]

# Estimate clock wires on M5, where the trees are routed
set_wire_rc -clock -layer $layout::cts(wire_layer)

# Take the macros off the clock nets
# The tree builder would put the macros on a tree of their own, clocked well before their
# registers. Their clock pins are hung on the register tree once it is built.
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

# Build the trees
clock_tree_synthesis -buf_list $layout::cts(buffers) -root_buf $layout::cts(root_buffer) \
    -max_skew $layout::cts(max_skew) -sink_clustering_size $layout::cts(cluster_size) \
    -sink_clustering_max_diameter $layout::cts(cluster_diameter)

# Find the late clock arrival at a pin at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        flow_fail "no clock arrives at $pin"
    }
    return $late
}

# Hang each macro on the tree beside its own registers
# A macro clock pin loads as much as 60 flops, so it gets a buffer of its own. The buffer is
# sized and driven from the ancestor of its registers' leaf that give the macro their arrival.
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

    # Collect the ancestors of the leaf, nearest first
    set ancestors {}
    set net $leaf
    while {[llength $ancestors] < 3} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend ancestors $net
    }
    if {[llength $ancestors] == 0} {
        flow_fail "the clock leaf $leaf_name has no buffer above it"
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

    # Try each ancestor and buffer size, and keep the pair nearest the registers' arrival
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
    puts [format "FLOW-CTS %s %s by %s under %s, %.1f ps from the mean arrival of %d registers" \
        [$inst getName] [join $pins /] $size [$net getName] $gap [llength $registers]]
}

# Report where each lane tree reaches
for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    set ys {}
    foreach pin [all_registers -clock [get_clocks lane_clk$lane] -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        lappend xs [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}]
        lappend ys [expr {[[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
    }
    puts [format "FLOW-CTS lane_clk%d reaches %d registers in x %.1f to %.1f, y %.1f to %.1f um" $lane [llength $xs] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Time the tree with its delays, and repair against it
set ::clock_tree_built 1
flow_read_sdc $layout::flow(reports)/cts.built.sdc.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $layout::cts(hold_margin)
detailed_placement
check_placement -verbose -report_file_name $layout::flow(reports)/cts.placement.rpt

global_connect
flow_check_supplies

# Report the trees and the timing at both corners
estimate_parasitics -placement
report_cts -out_file $layout::flow(reports)/cts.tree.rpt
report_clock_skew > $layout::flow(reports)/cts.skew.rpt
report_clock_latency > $layout::flow(reports)/cts.latency.rpt
flow_check_constrained cts
flow_report_timing cts {max min}

flow_save cts
