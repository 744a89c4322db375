# Scan chain stitching
source [file dirname [info script]]/settings.tcl

flow_open global_place scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        flow_fail "net $name exists already"
    }
    return $net
}

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Remove the buffers and ties that drive only a net that has lost its loads
proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead $input
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Order cells along a serpentine of horizontal stripes
proc serpentine {cells stripe} {
    set keyed {}
    foreach cell $cells {
        lassign [centre $cell] x y
        set row [expr {int(floor($y / $stripe))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $cell]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Split cells into parts of equal count, in columns and then rows
proc split_cells {cells parts} {
    set columns [expr {int(ceil(sqrt($parts)))}]
    while {$parts % $columns != 0} {
        incr columns -1
    }
    set rows [expr {$parts / $columns}]
    set by_x {}
    foreach cell $cells {
        lappend by_x [list [lindex [centre $cell] 0] $cell]
    }
    set by_x [lsort -real -index 0 $by_x]
    set result {}
    set count [llength $by_x]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set by_y {}
        foreach item [lrange $by_x $first $last] {
            set cell [lindex $item 1]
            lappend by_y [list [lindex [centre $cell] 1] $cell]
        }
        set by_y [lsort -real -index 0 $by_y]
        set size [llength $by_y]
        for {set row 0} {$row < $rows} {incr row} {
            set part {}
            foreach item [lrange $by_y [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]] {
                lappend part [lindex $item 1]
            }
            lappend result $part
        }
    }
    return $result
}

# Sort the scan flops by clock
set total 0
foreach {clock count} $layout::scan(chains) {
    set flops($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        if {[info exists domain($inst)]} {
            flow_fail "[$inst getName] is clocked by both $domain($inst) and $clock"
        }
        set domain($inst) $clock
        lappend flops($clock) $inst
    }
    incr total [llength $flops($clock)]
}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![info exists domain($inst)]} {
        flow_fail "scan flop [$inst getName] is clocked by none of the chains' clocks"
    }
}

# Stitch the chains by location
# SDFH has only QN, so every flop inverts the bit that it shifts on. A chain never ends on a
# synchronizer's first stage, whose capture would then be read straight at scan_out.
set stripe [expr {5.4 * [$block getDbUnitsPerMicron]}]
set chain 0
set cells_file [open $layout::flow(reports)/scan_stitch.chains.tsv w]
puts $cells_file "# chain\tposition\tinstance\tqn_inverted"
set summary [open $layout::flow(reports)/scan_chains.rpt w]
puts $summary [format "%-6s %-10s %8s %12s" chain clock length scan_out]
foreach {clock count} $layout::scan(chains) {
    if {[llength $flops($clock)] < $count} {
        flow_fail "$clock has [llength $flops($clock)] scan flops for $count chains"
    }
    foreach part [split_cells $flops($clock) $count] {
        set order [serpentine $part $stripe]
        if {[regexp {sync_stage1|hold_stage1} [[lindex $order end] getName]]} {
            set index [llength $order]
            while {[incr index -1] >= 0 && [regexp {sync_stage1|hold_stage1} [[lindex $order $index] getName]]} {}
            if {$index < 0} {
                flow_fail "chain $chain holds only synchronizer first stages"
            }
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }

        set in_term [$block findBTerm "scan_in\[$chain\]"]
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            flow_fail "no port scan_in\[$chain\] or scan_out\[$chain\]"
        }
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "scan_in\[$chain\]"]
            $in_term connect $previous
        }

        set position 0
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                flow_fail "[$inst getName] is stitched twice"
            }
            $si connect $previous
            set previous [output_net $inst QN]
            puts $cells_file "$chain\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
            incr position
        }

        # Drive the scan output through a buffer of its own
        set old [$out_term getNet]
        if {$old ne "NULL"} {
            $out_term disconnect
            remove_dead $old
        }
        set out_net [new_net "scan_out\[$chain\]"]
        $out_term connect $out_net
        lassign [centre [lindex $order end]] x y
        set buffer [new_buffer scan_out_buffer_$chain $layout::scan(out_buffer) $x $y]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setDoNotTouch 1

        puts $summary [format "%-6d %-10s %8d %12s" $chain $clock $position \
            [expr {$position % 2 ? "inverted" : "true"}]]
        incr chain
    }
}
close $cells_file
close $summary
puts "FLOW-SCAN stitched $total flops into $chain chains"

# Build the scan enable tree
# Each level clusters its loads by location, scan(fanout) at most, under a buffer at their
# centre, and the top level hangs on the enable port's net beside its other loads.
set enable [$block findNet $layout::scan(enable)]
if {$enable eq "NULL"} {
    flow_fail "no net $layout::scan(enable)"
}
set sinks {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] ne "NULL"} {
            flow_fail "scan enable of [$inst getName] is connected already"
        }
        lappend sinks $iterm
    }
}

proc iterm_centre {iterm} {
    return [centre [$iterm getInst]]
}

proc cluster {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lassign [iterm_centre $item] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed {}
    foreach item $items {
        lappend keyed [list [lindex [iterm_centre $item] $index] $item]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach item [lrange $keyed 0 $half-1] {
        lappend low [lindex $item 1]
    }
    foreach item [lrange $keyed $half end] {
        lappend high [lindex $item 1]
    }
    return [concat [cluster $low $limit] [cluster $high $limit]]
}

set level 0
set loads $sinks
while {[llength $loads] > $layout::scan(fanout)} {
    set inputs {}
    set index 0
    foreach group [cluster $loads $layout::scan(fanout)] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [iterm_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name scan_enable_${level}_$index
        set buffer [new_buffer $name $layout::scan(buffer) \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set net [new_net ${name}_out]
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "FLOW-SCAN scan enable level $level: $index buffers for [llength $loads] loads"
    set loads $inputs
    incr level
}
foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $enable
}

global_connect
flow_check_supplies

flow_save scan_stitch
