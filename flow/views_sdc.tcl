# Resolved constraints of one mode at one corner
source [file dirname [info script]]/settings.tcl

set views [flow_env VIEWS_DIR build/views]
set top $layout::flow(top)
set stem [flow_env VIEWS_STEM $top]
set mode [flow_env VIEWS_MODE ""]
set corner [flow_env VIEWS_CORNER ""]
set source_sdc [flow_env VIEWS_MODE_SDC constraints/$mode.sdc]
set resolved [flow_env VIEWS_RESOLVED $views/$stem.$mode.$corner.sdc]
set listing [flow_env VIEWS_EXCEPTIONS $views/$stem.$mode.$corner.exceptions.tsv]
if {$mode eq "" || ![file exists $source_sdc]} {
    flow_fail "VIEWS_MODE is '$mode' and its SDC '$source_sdc' is missing"
}
if {$corner ni {ss tt ff}} {
    flow_fail "VIEWS_CORNER is '$corner', not one of ss, tt and ff"
}

# Open the final netlist at this corner alone
# Each corner gets a session and a file of its own, because sign-off picks the register nearest the
# mean clock arrival in a session of each corner, and the pick differs between corners. The netlist
# of the views stands for the layout, since the parasitics carry its wires.
# The clock gates come from copies without the enable condition on CLK->GCLK. With scan_en held
# at 1 that condition stops every rising edge at the gate, and the mean arrival of the shift
# mode would leave out the registers behind it, which sign-off counts.
set_thread_count $layout::flow(threads)
set gate_copies [flow_env VIEWS_ICG_LIBERTY $views/liberty]
set patch_script [file dirname [info script]]/../scripts/icg_liberty.py
switch -- $corner {
    ss { set libs $layout::flow(libs,slow) }
    tt { set libs [string map {_SS_ _TT_} $layout::flow(libs,slow)] }
    ff { set libs $layout::flow(libs,fast) }
}
set libs [exec [flow_env PYTHON python3] $patch_script --out $gate_copies {*}$libs 2>@ stderr]
puts "VIEWS-SDC $mode $corner: clock gates read from [llength [lsearch -all $libs $gate_copies/*]] copies in $gate_copies"
foreach lib $libs {
    read_liberty $lib
}
read_lef $layout::flow(tech_lef)
foreach lef [concat $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
read_verilog [flow_env VIEWS_NETLIST $views/$top.v]
link_design $top

# Read the parasitics before the constraints, so that the mean arrival is taken on the routed wires
read_spef [flow_env VIEWS_SPEF $views/${top}_$corner.spef]

# Name objects as the resolved file spells them
namespace eval resolve {
    variable calls {}
    variable lines {}
    variable exceptions {false_path max_delay min_delay multicycle_path}
    variable endpoints {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
}

proc resolve::is_objects {value} {
    if {[llength $value] == 0} {
        return 0
    }
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $item]} {
            return 0
        }
    }
    return 1
}

proc resolve::name {object} {
    switch -- [sta::object_type $object] {
        Port { return [list get_ports [get_full_name $object]] }
        Pin { return [list get_pins [get_full_name $object]] }
        Instance { return [list get_cells [get_full_name $object]] }
        Net { return [list get_nets [get_full_name $object]] }
        Clock { return [list get_clocks [get_name $object]] }
        LibertyCell { return [list get_lib_cells [get_full_name $object]] }
        default { flow_fail "no SDC name for a [sta::object_type $object]" }
    }
}

# Write a number with the fewest digits that the timer reads as the same value
# The timer keeps a time in seconds in single precision, so a period given to 0.01 ps reads back
# from it with a stray digit in the sixth place.
proc resolve::number {word} {
    binary scan [binary format f [expr {$word * 1e-12}]] f kept
    for {set digits 1} {$digits <= 9} {incr digits} {
        set text [format %.${digits}g $word]
        binary scan [binary format f [expr {$text * 1e-12}]] f again
        if {![string match *e* $text] && $again == $kept} {
            return $text
        }
    }
    return [format %.10g $word]
}

# Spell a list of objects of one kind as one query, its names sorted
proc resolve::query {objects} {
    set kinds [dict create]
    foreach object $objects {
        lassign [name $object] command label
        dict lappend kinds $command $label
    }
    if {[dict size $kinds] != 1} {
        flow_fail "a list mixes [join [dict keys $kinds] { and }]"
    }
    dict for {command labels} $kinds {
        set labels [lsort -dictionary -unique $labels]
        if {[llength $labels] == 1} {
            return "\[$command [list [lindex $labels 0]]\]"
        }
        if {[string length $labels] < 80} {
            return "\[$command [list $labels]\]"
        }
        set lines {}
        set line "   "
        foreach label $labels {
            if {[string length $line] > 90} {
                lappend lines $line
                set line "   "
            }
            append line " [list $label]"
        }
        lappend lines $line
        return "\[$command {\n[join $lines \n]\n}\]"
    }
}

# Turn a register into its clock pins, so that every exception starts at a leaf pin
proc resolve::leaf_pins {object} {
    if {[sta::object_type $object] ne "Instance"} {
        return [list $object]
    }
    set pins [get_pins -of_objects $object -filter "is_register_clock == 1"]
    if {[llength $pins] == 0} {
        flow_fail "[get_full_name $object] has no clock pin to start an exception from"
    }
    return $pins
}

# Find the reason for a call: the comment over its statement and that over its outermost loop
proc resolve::reason {file line} {
    variable texts
    if {![info exists texts($file)]} {
        set channel [open $file]
        set texts($file) [split [read $channel] \n]
        close $channel
    }
    set text $texts($file)
    set index [expr {$line - 1}]
    set blocks [list [comment_over $text $index]]
    set indent [indent_of [lindex $text $index]]
    for {set above [expr {$index - 1}]} {$above >= 0 && $indent > 0} {incr above -1} {
        set statement [lindex $text $above]
        if {[string trim $statement] eq "" || [string match "#*" [string trim $statement]]} continue
        if {[indent_of $statement] < $indent} {
            set indent [indent_of $statement]
            if {$indent == 0} {
                set blocks [linsert $blocks 0 [comment_over $text $above]]
            }
        }
    }
    set lines {}
    foreach block $blocks {
        foreach line $block {
            if {$line ni $lines} {
                lappend lines $line
            }
        }
    }
    return $lines
}

# The comment lines above a statement, past the statements and blocks of its own level before it
proc resolve::comment_over {text index} {
    set indent [indent_of [lindex $text $index]]
    set block {}
    for {set above [expr {$index - 1}]} {$above >= 0} {incr above -1} {
        set line [lindex $text $above]
        set trimmed [string trim $line]
        if {$trimmed eq "" || [indent_of $line] < $indent} break
        if {[indent_of $line] > $indent} {
            if {[llength $block] > 0} break
            continue
        }
        if {[string match "#*" $trimmed]} {
            set block [linsert $block 0 [string trim [string range $trimmed 1 end]]]
        } elseif {[llength $block] > 0} {
            break
        }
    }
    return $block
}

proc resolve::indent_of {line} {
    return [expr {[string length $line] - [string length [string trimleft $line]]}]
}

# Join comment lines into sentences, ending each label with a period
proc resolve::sentence {lines} {
    set parts {}
    foreach line $lines next [lrange $lines 1 end] {
        if {![regexp {[.,;:]$} $line] && ($next eq "" || [string is upper [string index $next 0]])} {
            append line .
        }
        lappend parts $line
    }
    return [join $parts " "]
}

# Find the file and line of the statement that made a constraint
# The body of a loop such as dict for over a variable runs without its file, and its frames count
# lines from the start of that body, so the statement is looked up by its text from the loop's line
# on, nearest the line that the frames add up to. Without this the reset bounds, which a dict for
# sets, would lose their source and be left out.
proc resolve::site {level} {
    set statement [lindex [split [string trim [dict get [info frame $level] cmd]] \n] 0]
    set offset 0
    for {} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file]} {
            set file [dict get $frame file]
            set line [dict get $frame line]
            if {$offset > 0} {
                set line [find_line $file $line [expr {$line + $offset}] $statement]
            }
            return [list $file $line]
        }
        if {[dict get $frame type] ne "eval" || ![dict exists $frame line]} {
            return {}
        }
        incr offset [expr {[dict get $frame line] - 1}]
    }
    return {}
}

proc resolve::find_line {file first guess statement} {
    variable texts
    if {![info exists texts($file)]} {
        set channel [open $file]
        set texts($file) [split [read $channel] \n]
        close $channel
    }
    set best {}
    set text $texts($file)
    for {set index [expr {$first - 1}]} {$index < [llength $text]} {incr index} {
        if {[string first $statement [string trim [lindex $text $index]]] == 0
            && ($best eq "" || abs($index + 1 - $guess) < abs($best - $guess))} {
            set best [expr {$index + 1}]
        }
    }
    return [expr {$best eq "" ? $guess : $best}]
}

# Record every constraint as the SDC gives it, then apply it
set resolve::commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis unset_case_analysis
    set_logic_zero set_logic_one set_logic_dc set_disable_timing set_timing_derate set_driving_cell
    set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout set_input_delay
    set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path group_path
    set_clock_gating_check
}
foreach command $resolve::commands {
    rename ::$command ::resolve::real_$command
    proc ::$command {args} [format {
        set site [::resolve::site [expr {[info frame] - 1}]]
        lappend ::resolve::calls [list %1$s $args $site]
        # Build the call with linsert, since the timer parses this line's text as a list to find the SDC line
        uplevel 1 [linsert $args 0 ::resolve::real_%1$s]
    } $command]
}

# Read the mode's constraints behind the clock tree, as sign-off does
set ::clock_tree_built 1
set resolve::globals [info globals]
uplevel #0 [list source $source_sdc]
foreach name [info globals] {
    if {$name ni $resolve::globals} {
        unset ::$name
    }
}
foreach command $resolve::commands {
    rename ::$command {}
    rename ::resolve::real_$command ::$command
}
puts "VIEWS-SDC $mode $corner: [llength $resolve::calls] constraint calls read from $source_sdc"

# Write the calls
# Constraints keep their order. Exceptions follow, grouped by the SDC line that made them, with
# that line's reason above each group and one line for each pair of leaf pins.
set file [open $resolved.new w]
set table [open $listing.new w]
puts $table [join {mode command value from to reason source} \t]
puts $file "# Keflavik-DPD $mode mode of $stem at [string toupper $corner], resolved"
puts $file ""
puts $file "# Generated by flow/views_sdc.tcl from $source_sdc on the final layout; do not edit."
puts $file "# It sources nothing and queries no netlist: every object is a port, a leaf pin, a clock or a"
puts $file "# library cell. Its reference pins are those of the [string toupper $corner] corner, so time"
puts $file "# another corner with that corner's file."
set last_reason {}
set propagated 0
set groups [dict create]
foreach call $resolve::calls {
    lassign $call command arguments site
    if {[llength $site] != 2 || [file normalize [lindex $site 0]] ne [file normalize $source_sdc]} continue
    set reason [resolve::reason {*}$site]
    set source_line "[file tail [lindex $site 0]]:[lindex $site 1]"

    # Split the arguments into options, values and object lists
    set words {}
    set ends {}
    set value ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $resolve::endpoints} {
            incr index
            dict set ends $word [lindex $arguments $index]
        } elseif {[resolve::is_objects $word]} {
            lappend words [resolve::query $word]
        } elseif {[string is double -strict $word]} {
            set value [resolve::number $word]
            lappend words $value
        } else {
            lappend words [list $word]
        }
    }

    if {[regsub {^set_} $command {}] in $resolve::exceptions} {
        dict lappend groups $source_line [list $command $words $ends $value $reason]
        continue
    }

    # Propagate the clocks once they are all defined, since the file times the block behind its tree
    if {!$propagated && $command ni {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}} {
        puts $file ""
        puts $file "# Propagate every clock through the block's tree"
        puts $file "set_propagated_clock [resolve::query [all_clocks]]"
        set propagated 1
        set last_reason {}
    }
    if {$reason ne $last_reason} {
        puts $file ""
        foreach line $reason {
            puts $file "# $line"
        }
        set last_reason $reason
    }
    set ending {}
    dict for {option objects} $ends {
        lappend ending $option [resolve::query $objects]
    }
    puts $file [join [concat $command $words $ending] " "]
}

# List each exception by leaf pin
set exception_count 0
dict for {source_line calls} $groups {
    set lines {}
    foreach call $calls {
        lassign $call command words ends value reason
        set froms [list {}]
        set tos [list {}]
        set throughs {}
        dict for {option objects} $ends {
            if {![resolve::is_objects $objects]} {
                flow_fail "$command $option '$objects' at $source_line names no objects"
            }
            if {[string match *from $option] || [string match *to $option]} {
                set leaves {}
                foreach object $objects {
                    lappend leaves {*}[resolve::leaf_pins $object]
                }
                set expanded [lmap object $leaves {list $option $object}]
                if {[string match *from $option]} {
                    set froms $expanded
                } else {
                    set tos $expanded
                }
            } else {
                lappend throughs $option [resolve::query $objects]
            }
        }
        foreach from $froms {
            foreach to $tos {
                set ending {}
                set names {}
                foreach end [list $from $to] {
                    if {[llength $end] == 2} {
                        lappend ending [lindex $end 0] [resolve::query [lindex $end 1]]
                        lappend names [lindex [resolve::name [lindex $end 1]] 1]
                    } else {
                        lappend names ""
                    }
                }
                lappend lines [join [concat $command $words $ending $throughs] " "]
                puts $table [join [list $mode $command $value {*}$names [resolve::sentence $reason] $source_line] \t]
            }
        }
    }
    puts $file ""
    foreach line $reason {
        puts $file "# $line"
    }
    foreach line [lsort -dictionary -unique $lines] {
        puts $file $line
        incr exception_count
    }
}
close $file
close $table
file rename -force $resolved.new $resolved
file rename -force $listing.new $listing
puts "VIEWS-SDC $mode $corner: $exception_count exceptions by leaf pin in [file tail $resolved]"

puts "VIEWS-DONE sdc_${stem}_${mode}_$corner"
