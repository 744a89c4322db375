# Power recovery on the routed design
source [file dirname [info script]]/settings.tcl

set stage recover

# Open the routed design with the flow's constraints and each mode's own
# The flow's constraints are read first, because the first mode takes over the corners'
# scenes. Each mode then gets a slow and a fast scene of its own.
set_thread_count $layout::flow(threads)
file mkdir $layout::flow(reports)
flow_read_libs {slow fast}
read_db $layout::flow(results)/route.odb
set ::clock_tree_built 1
set_mode flow
flow_read_sdc $layout::flow(reports)/$stage.sdc.log
set_propagated_clock [all_clocks]
set scenes [dict create flow {slow fast}]
foreach {mode sdc} $layout::recover(modes) {
    set_mode $mode
    set layout::flow(sdc) $sdc
    flow_read_sdc $layout::flow(reports)/$stage.$mode.sdc.log
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $layout::flow(libs,$corner)
    }
    dict set scenes $mode [list ${mode}_slow ${mode}_fast]
}
set_mode flow
flow_set_layers
flow_dont_use
flow_extraction_rules $layout::flow(platform)/rcx_patterns.rules
flow_extract_for_timing

# Worst setup slack at SS and hold slack at FF of every mode
proc recover_worst {scenes} {
    set worst [dict create]
    dict for {mode pair} $scenes {
        foreach delay {max min} scene $pair {
            set slack ""
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
                if {$slack eq "" || [get_property $path slack] < $slack} {
                    set slack [get_property $path slack]
                }
            }
            if {$slack eq ""} {
                flow_fail "mode $mode times no path at scene $scene"
            }
            dict lappend worst $mode $slack
        }
    }
    return $worst
}

proc recover_limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

set before [recover_worst $scenes]
set limits_before [recover_limit_violations]

# Hold the slews a margin under the kit's limit while changes are chosen, because the nets of the
# downsized cells are routed again at the end, and their routed slews can exceed the estimate
set_max_transition [expr {$layout::recover(slew_limit) - $layout::recover(slew_margin)}] [current_design]
set limits_chosen [recover_limit_violations]
dict for {mode pair} $before {
    puts [format "FLOW-RECOVER before %s setup %.1f ps, hold %.1f ps" $mode {*}$pair]
}

# Name the cells as the timer does
# The database escapes the brackets of generated names, such as g_fifo\[0\], and the timer does
# not, so the cells are known by the timer's names throughout.
set block [ord::get_db_block]
set recover_insts [dict create]
set timer_names [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    dict set recover_insts [get_full_name $cell] $inst
    dict set timer_names [$inst getName] [get_full_name $cell]
}

# Keep the clock trees, clock gates, synchronizers, Gray pointer cells and port drivers
# A port's driver is kept because its wire to the pin is routed again after a change, and on
# run 39's layout the downsized driver of scan_out[16], 295 um from its pin, came out 25 ps over
# the slew limit.
set kept [dict create]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set kept [dict get $timer_names [[$iterm getInst] getName]] "port driver"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set kept [dict get $timer_names [[$iterm getInst] getName]] "clock tree"
        }
    }
}
foreach cell [get_cells *] {
    if {[get_property $cell is_clock_gate]} {
        dict set kept [get_full_name $cell] "clock gate"
    }
}
foreach group [$block getGroups] {
    if {[regexp $layout::recover(gray_groups) [$group getName]]} {
        foreach inst [$group getInsts] {
            dict set kept [dict get $timer_names [$inst getName]] "Gray pointer"
        }
    }
}
dict for {name inst} $recover_insts {
    foreach pattern $layout::recover(synchronizers) {
        if {[string match $pattern $name]} {
            dict set kept $name synchronizer
        }
    }
    if {[$inst isDoNotTouch]} {
        dict set kept $name "dont touch"
    }
}
set kept_by_reason [dict create]
dict for {name reason} $kept {
    dict incr kept_by_reason $reason
}
dict for {reason count} $kept_by_reason {
    puts "FLOW-RECOVER keeps $count cells: $reason"
}

# Collect the library cells that the recovery may choose
# A kit cell's name holds its family, drive and flavour, as in AND2x2_ASAP7_75t_SL.
set name_pattern {^([A-Z0-9]+)x([0-9p]+f?)_(.+)_([A-Z]+)$}
set allowed [dict create]
set families [dict create]
set liberty_cells [dict create]
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {[dict exists $liberty_cells $name] || ![regexp $name_pattern $name -> family size tail flavour]} {
        continue
    }
    dict set liberty_cells $name $flavour
    if {$flavour ni $layout::recover(flavours)} {
        continue
    }
    set usable 1
    foreach pattern $layout::flow(dont_use) {
        if {[string match $pattern $name]} {
            set usable 0
        }
    }
    if {$usable} {
        dict set allowed $name [get_property $lib_cell area]
        dict lappend families ${family}_${tail}_$flavour $name
    }
}

# Count the cells of each flavour that have a timing view
proc recover_flavour_counts {liberty_cells} {
    set counts [dict create]
    foreach flavour $layout::recover(flavours) {
        dict set counts $flavour 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $liberty_cells $master]} {
            dict incr counts [dict get $liberty_cells $master]
        }
    }
    return $counts
}
set flavours_before [recover_flavour_counts $liberty_cells]

# Worst setup and hold slack at the outputs of the cells named in a dictionary
proc recover_slacks {names} {
    set slacks [dict create]
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        set name [get_full_name [$pin instance]]
        if {![dict exists $names $name]} {
            continue
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {[dict exists $slacks $name]} {
            lassign [dict get $slacks $name] known_setup known_hold
            set setup [expr {min($setup, $known_setup)}]
            set hold [expr {min($hold, $known_hold)}]
        }
        dict set slacks $name [list $setup $hold]
    }
    return $slacks
}

# Find the changes to take back for the paths that miss a target in any mode
# A failing path is charged to the cells of the batch on it, else to those that load its nets,
# whose pin capacitance changed. A path that no cell of the batch reaches, which a cell taken
# back can cause, is charged to earlier changes on it or beside it, which go back to the
# cell's own master. Returns each cell with the master that it goes back to.
proc recover_blame {scenes batch} {
    global recover_original
    set setup_target $layout::recover(setup_target)
    set hold_target $layout::recover(hold_target)
    set back [dict create]
    dict for {mode pair} $scenes {
        lassign $pair slow fast
        set failing [concat \
            [find_timing_paths -path_delay max -scenes $slow -slack_max $setup_target \
                -group_path_count 100000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay min -scenes $fast -slack_max $hold_target \
                -group_path_count 100000 -endpoint_path_count 1]]
        foreach path $failing {
            set found [dict create on_batch {} beside_batch {} on_earlier {} beside_earlier {}]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[$pin is_top_level_port]} {
                    continue
                }
                set names [list on [get_full_name [$pin instance]]]
                if {[get_property $pin direction] eq "output"} {
                    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                        lappend names beside [get_full_name [$load instance]]
                    }
                }
                foreach {where name} $names {
                    if {[dict exists $batch $name]} {
                        dict lappend found ${where}_batch $name
                    } elseif {[dict exists $recover_original $name]} {
                        dict lappend found ${where}_earlier $name
                    }
                }
            }
            foreach kind {on_batch beside_batch on_earlier beside_earlier} {
                set names [dict get $found $kind]
                if {[llength $names] == 0} {
                    continue
                }
                foreach name $names {
                    if {[string match *batch $kind]} {
                        dict set back $name [dict get $batch $name]
                    } else {
                        dict set back $name [dict get $recover_original $name]
                    }
                }
                break
            }
        }
    }
    return $back
}

# Find the changes to take back for the pins over a slew, capacitance or fanout limit
# A pin is charged to the cells of the batch on its net, else to earlier changes there.
proc recover_limit_blame {batch} {
    global recover_original
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set back [dict create]
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex [string trim $line] 0]]
        if {[llength $pin] == 0} {
            continue
        }
        set names {}
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            lappend names [get_full_name [$other instance]]
        }
        set batch_names {}
        foreach name $names {
            if {[dict exists $batch $name]} {
                lappend batch_names $name
            }
        }
        if {[llength $batch_names] > 0} {
            foreach name $batch_names {
                dict set back $name [dict get $batch $name]
            }
        } else {
            foreach name $names {
                if {[dict exists $recover_original $name]} {
                    dict set back $name [dict get $recover_original $name]
                }
            }
        }
    }
    return $back
}

# Change cells in steps of falling slack, and take back those that made a path miss its target
# Each step changes every cell whose worst output slack is at least the step, then takes back
# changes on failing paths until none fails. A cell is tried once in a pass, and a cell whose
# earlier change was taken back is not tried again.
proc recover_pass {title moves scenes limits_before {hold_floor -1e30}} {
    global recover_original recover_frozen recover_insts
    set tried [dict create]
    foreach step $layout::recover(steps) {
        set waiting [dict create]
        dict for {name master} $moves {
            if {![dict exists $tried $name] && ![dict exists $recover_frozen $name]} {
                dict set waiting $name 1
            }
        }
        if {[dict size $waiting] == 0} {
            break
        }
        set batch [dict create]
        dict for {name slacks} [recover_slacks $waiting] {
            lassign $slacks setup hold
            if {$setup >= $step && $hold >= $hold_floor} {
                set old [[[dict get $recover_insts $name] getMaster] getName]
                if {[replace_cell $name [dict get $moves $name]]} {
                    dict set batch $name $old
                    dict set tried $name 1
                }
            }
        }
        set changed [dict size $batch]
        set earlier 0
        for {set round 0} {$round <= $layout::recover(rounds)} {incr round} {
            set back [recover_blame $scenes $batch]
            if {[recover_limit_violations] > $limits_before} {
                set back [dict merge $back [recover_limit_blame $batch]]
            }
            if {[dict size $back] == 0} {
                break
            }
            # Take back the whole step if its last round still fails
            if {$round == $layout::recover(rounds)} {
                set back $batch
            }
            dict for {name master} $back {
                replace_cell $name $master
                if {[dict exists $batch $name]} {
                    dict unset batch $name
                } else {
                    dict unset recover_original $name
                    dict set recover_frozen $name 1
                    incr earlier
                }
            }
        }
        dict for {name old} $batch {
            if {![dict exists $recover_original $name]} {
                dict set recover_original $name $old
            }
        }
        puts [format "FLOW-RECOVER %s at %d ps: %d cells changed, %d taken back and %d earlier changes\
            after %d rounds" $title $step $changed [expr {$changed - [dict size $batch]}] $earlier $round]
    }
}

# Read a drive from its size, such as 1p5 or 12f
proc recover_drive {size} {
    return [expr {[string map {p .} [string trimright $size f]]}]
}

# Move cells to slower flavours, the slowest first
# The flavours of a cell share its footprint and pins, so the cells change outside a routing
# session and their wires stay.
set recover_original [dict create]
set recover_frozen [dict create]
set flavours $layout::recover(flavours)
foreach from [lrange $flavours 0 end-1] {
    foreach to [lreverse [lrange $flavours [expr {[lsearch $flavours $from] + 1}] end]] {
        set moves [dict create]
        dict for {name inst} $recover_insts {
            set master [[$inst getMaster] getName]
            if {[dict exists $kept $name] || ![regexp $name_pattern $master -> family size tail flavour]} {
                continue
            }
            set target ${family}x${size}_${tail}_$to
            if {$flavour eq $from && [dict exists $allowed $target]} {
                dict set moves $name $target
            }
        }
        recover_pass "$from to $to" $moves $scenes $limits_chosen
    }
}

# Give cells the next smaller drive of their family and flavour
set moves [dict create]
set sized_from [dict create]
dict for {name inst} $recover_insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $kept $name] || ![dict exists $allowed $master]} {
        continue
    }
    regexp $name_pattern $master -> family size tail flavour
    set area [dict get $allowed $master]
    set drive [recover_drive $size]
    set smaller ""
    foreach other [dict get $families ${family}_${tail}_$flavour] {
        regexp $name_pattern $other -> - other_size
        set other_drive [recover_drive $other_size]
        if {$other_drive < $drive && [dict get $allowed $other] < $area
                && ($smaller eq "" || $other_drive > $smaller_drive)} {
            set smaller $other
            set smaller_drive $other_drive
        }
    }
    if {$smaller ne ""} {
        dict set moves $name $smaller
        dict set sized_from $name $master
    }
}
recover_pass downsizing $moves $scenes $limits_chosen $layout::recover(size_hold_floor)

set unrouted [recover_worst $scenes]
dict for {mode pair} $unrouted {
    puts [format "FLOW-RECOVER unrouted %s setup %.1f ps, hold %.1f ps" $mode {*}$pair]
}
puts "FLOW-RECOVER unrouted [recover_limit_violations] limit violations with the margin"
set_max_transition $layout::recover(slew_limit) [current_design]

# Put the downsized cells back, then downsize them again in a routing session
# The session routes again only the nets whose pins change in it, so it must see exactly these.
set downsized [dict create]
dict for {name master} $sized_from {
    set now [[[dict get $recover_insts $name] getMaster] getName]
    if {$now ne $master} {
        dict set downsized $name $now
        replace_cell $name $master
    }
}
remove_fillers
global_route -start_incremental
dict for {name master} $downsized {
    replace_cell $name $master
}
puts "FLOW-RECOVER [dict size $downsized] downsized cells to be routed again"

# Route the changed nets again
detailed_placement
global_connect
global_route -end_incremental
lassign [split $layout::flow(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $layout::flow(reports)/$stage.drc.rpt

# Fill the rows and check the wires
filler_placement $layout::route(fillers)
global_connect
flow_check_supplies
check_placement -verbose -report_file_name $layout::flow(reports)/$stage.placement.rpt
set faults [flow_count_wiring_faults]
if {$faults > 0} {
    flow_fail "$faults wiring faults"
}
drt::check_drc -output_file $layout::flow(reports)/$stage.check_drc.rpt

# Time the routed result in every mode
flow_extract_for_timing
flow_check_constrained $stage
flow_report_timing $stage {max min}
set after [recover_worst $scenes]
set limits_after [recover_limit_violations]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout::flow(reports)/$stage.limits.rpt

# Write the changes and the report
set moved [dict create]
set file [open $layout::flow(reports)/$stage.changes.tsv w]
puts $file [join {instance from to} \t]
dict for {name original} $recover_original {
    set now [[[dict get $recover_insts $name] getMaster] getName]
    if {$now eq $original} {
        continue
    }
    puts $file [join [list $name $original $now] \t]
    regexp $name_pattern $original -> - size_before - flavour_before
    regexp $name_pattern $now -> - size_after - flavour_after
    if {$flavour_before ne $flavour_after} {
        dict incr moved "$flavour_before to $flavour_after"
    }
    if {$size_before ne $size_after} {
        dict incr moved downsized
    }
}
close $file
set flavours_after [recover_flavour_counts $liberty_cells]

set file [open $layout::flow(reports)/$stage.rpt w]
puts $file [format "%-16s %8s" "kept cells" count]
dict for {reason count} $kept_by_reason {
    puts $file [format "%-16s %8d" $reason $count]
}
puts $file ""
puts $file [format "%-16s %8s" change cells]
dict for {move count} $moved {
    puts $file [format "%-16s %8d" $move $count]
    puts "FLOW-RECOVER $count cells $move"
}
puts $file ""
puts $file [format "%-16s %8s %8s" flavour before after]
foreach flavour $layout::recover(flavours) {
    set counts [list [dict get $flavours_before $flavour] [dict get $flavours_after $flavour]]
    puts $file [format "%-16s %8d %8d" $flavour {*}$counts]
    puts [format "FLOW-RECOVER %s cells %d before, %d after" $flavour {*}$counts]
}
puts $file ""
puts $file [format "%-8s %14s %14s %14s %14s" mode "setup before" "setup after" "hold before" "hold after"]
set missed {}
dict for {mode pair} $after {
    lassign [dict get $before $mode] setup_before hold_before
    lassign $pair setup hold
    puts $file [format "%-8s %14.1f %14.1f %14.1f %14.1f" $mode $setup_before $setup $hold_before $hold]
    puts [format "FLOW-RECOVER after %s setup %.1f ps, hold %.1f ps" $mode $setup $hold]
    if {$setup < $layout::recover(setup_margin)} {
        lappend missed "$mode setup [format %.1f $setup] ps"
    }
    if {$hold < $layout::recover(hold_margin)} {
        lappend missed "$mode hold [format %.1f $hold] ps"
    }
}
puts $file ""
puts $file "limit violations before $limits_before, after $limits_after"
close $file

# Stop on a slack under its margin or a new limit violation, naming each
set failures {}
if {[llength $missed] > 0} {
    lappend failures "slack under the margins of $layout::recover(setup_margin) ps setup and\
        $layout::recover(hold_margin) ps hold: [join $missed {, }]"
}
if {$limits_after > $limits_before} {
    lappend failures "slew, capacitance or fanout violations rose from $limits_before to $limits_after"
}
foreach failure [lrange $failures 0 end-1] {
    puts "FLOW-ERROR $failure"
}
if {[llength $failures] > 0} {
    flow_fail [lindex $failures end]
}

flow_save $stage
