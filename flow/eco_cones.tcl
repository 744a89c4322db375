# Engineering change by copied logic cones
source [file dirname [info script]]/settings.tcl

flow_open start eco {slow fast} 1
flow_extraction_rules $layout::flow(platform)/rcx_patterns.rules
set db [ord::get_db]
set block [ord::get_db_block]
set prefix [flow_env ECO_PREFIX eco]

# Read the gates, pins and registers that the change needs
set change [flow_env ECO_CHANGE ""]
if {$change eq "" || ![file exists $change]} {
    flow_fail "no change script in ECO_CHANGE"
}
source $change
puts "FLOW-ECO [expr {[llength $eco_cells] / 2}] gates for [expr {[llength $eco_registers] / 3}] registers from $change"

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        flow_fail "no cell $name in the database"
    }
    return $inst
}

# Give the net that a reference of the change script names
proc eco_net {reference} {
    set block [ord::get_db_block]
    set kind [lindex $reference 0]
    if {$kind eq "net"} {
        set name [lindex $reference 1]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    if {$kind eq "pin"} {
        set inst [eco_find_inst [lindex $reference 1]]
        set iterm [$inst findITerm [lindex $reference 2]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            flow_fail "pin [lindex $reference 1]/[lindex $reference 2] has no net"
        }
        lappend ::eco_touched [[$iterm getNet] getName]
        return [$iterm getNet]
    }
    if {$kind eq "clock"} {
        set iterm [[eco_find_inst [lindex $reference 1]] findITerm CLK]
        lappend ::eco_touched [[$iterm getNet] getName]
        return [$iterm getNet]
    }
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $reference 1]]
        if {$bterm eq "NULL"} {
            flow_fail "no port [lindex $reference 1]"
        }
        lappend ::eco_touched [[$bterm getNet] getName]
        return [$bterm getNet]
    }
    flow_fail "the change script names a $kind, which this stage can't connect"
}

global_route -start_incremental

# Create the copied gates
set eco_touched {}
set new_cells {}
foreach {name master} $eco_cells {
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        flow_fail "no master $master"
    }
    lappend new_cells [odb::dbInst_create $block $cell_master $name]
}

# Connect them
foreach {name pin reference} $eco_pins {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm connect [eco_net $reference]
}

# Move each changed register's data pin to its new cone
set old_nets {}
foreach {name pin reference} $eco_registers {
    set iterm [[eco_find_inst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    lappend eco_touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $reference]
    puts "FLOW-ECO $name/$pin moved to [[eco_net $reference] getName]"
}

# Remove the gates that only the old cones used
proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [eco_loads $net] > 0} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake)} $master]} {
        continue
    }
    set used 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend queue [$other getName]
            lappend eco_touched [$other getName]
        }
        $iterm disconnect
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "FLOW-ECO removed [llength $removed] gates of the old cones"

# Estimate each new gate's place from the cells on its nets
proc eco_pin_place {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set place {}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_cells $cell] >= 0} {
                    if {[info exists place($cell)]} {
                        lappend xs [lindex $place($cell) 0]
                        lappend ys [lindex $place($cell) 1]
                    }
                } else {
                    lassign [eco_pin_place $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            set place($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# Index the fill cells by row
# New gates go only where fill cells stand, so that no placed cell moves.
set filler_patterns $layout::route(fillers)
array set row_fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $filler_patterns {
        if {[string match $pattern $master]} {
            lassign [$inst getLocation] x y
            lappend row_fill($y) [list $x [[$inst getMaster] getWidth] $inst]
            break
        }
    }
}
foreach y [array names row_fill] {
    set row_fill($y) [lsort -integer -index 0 $row_fill($y)]
}
set rows [lsort -integer [array names row_fill]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Put each new gate on the nearest run of abutting fill cells that is wide enough
set replaced {}
foreach inst $new_cells {
    if {![info exists place($inst)]} {
        flow_fail "[$inst getName] has no placed neighbour"
    }
    lassign $place($inst) target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost inf
    foreach y $rows {
        set dy [expr {abs($y - $target_y)}]
        if {$dy > 40 * $row_height || $dy >= $best_cost} {
            continue
        }
        set entries $row_fill($y)
        set count [llength $entries]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $entries $first] start
            set end $start
            set last $first
            while {$last < $count} {
                lassign [lindex $entries $last] x w
                if {$x != $end} {
                    break
                }
                set end [expr {$x + $w}]
                if {$end - $start >= $width} {
                    break
                }
                incr last
            }
            if {$end - $start < $width} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $target_x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $y $first $last $start]
            }
        }
    }
    if {$best eq {}} {
        flow_fail "no room near [$inst getName]"
    }
    lassign $best y first last start
    set orient [[lindex [lindex $row_fill($y) $first] 2] getOrient]
    foreach entry [lrange $row_fill($y) $first $last] {
        set filler [lindex $entry 2]
        lappend replaced [$filler getName]
        odb::dbInst_destroy $filler
    }
    set row_fill($y) [lreplace $row_fill($y) $first $last]
    $inst setOrient $orient
    $inst setLocation $start $y
    $inst setPlacementStatus PLACED
}
puts "FLOW-ECO placed [llength $new_cells] gates in the room of [llength $replaced] fill cells"

# Reroute every net whose pins changed
set rerouted {}
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "FLOW-ECO [llength $rerouted] existing nets to reroute"
global_connect
global_route -end_incremental

# Route the changed nets
lassign [split $layout::flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $layout::flow(reports)/eco.drc.rpt

# Fill the gaps
filler_placement $layout::route(fillers)
global_connect
flow_check_supplies
check_placement -verbose -report_file_name $layout::flow(reports)/eco.placement.rpt
set faults [flow_count_wiring_faults]
if {$faults > 0} {
    flow_fail "$faults wiring faults"
}
drt::check_drc -output_file $layout::flow(reports)/eco.check_drc.rpt

# Write what changed
set file [open $layout::flow(reports)/eco.changes.txt w]
puts $file "added [llength $new_cells]"
foreach inst $new_cells {
    puts $file "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $file "removed [llength $removed]"
foreach item $removed {
    puts $file "  $item"
}
puts $file "fill cells replaced [llength $replaced]"
puts $file "nets rerouted [llength $rerouted]"
foreach name $rerouted {
    puts $file "  $name"
}
close $file

flow_extract_for_timing
flow_check_constrained eco
flow_report_timing eco {max min}

flow_save eco
