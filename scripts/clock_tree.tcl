# Clock tree latencies at one corner
source [file join [file dirname [info script]] check_session.tcl]

set file [open $check_work/clock_tree_$check_corner.tsv w]
puts $file [join {clock kind pin edge early late gates} \t]

# List each register's clock pin with its early and late latency
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge_times {}
    foreach edge {rise fall} time [$clock waveform] {
        dict set edge_times $edge [sta::time_sta_ui $time]
    }
    set count 0
    foreach edge {rise fall} {
        set edge_time [dict get $edge_times $edge]
        foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] ref_name] in $layout::flow(macro_cells)} continue
            set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
            set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
            puts $file [join [list $name register [get_full_name $pin] $edge $early $late -] \t]
            incr count
        }
    }
    check_progress "listed $count register clock pins of $name"
}

# Find the clock gates above a pin
# The climb passes buffers and inverters through their input and gates through their clock pin.
proc gates_above {pin} {
    set gates {}
    for {set level 0} {$level < 64} {incr level} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            lappend gates [get_full_name $cell]
            set pin [get_pins [get_full_name $cell]/CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set pin [get_pins [get_full_name $cell]/A]
        } else {
            break
        }
    }
    if {[llength $gates] == 0} {
        return -
    }
    return [join $gates ,]
}

# List every clock pin of the macros, which take the rising edge
# A pin that no clock reaches is written with the clock "-", so that the report fails on it.
set count 0
set instances 0
foreach macro $layout::flow(macro_cells) {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        incr instances
        foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 0} {
                puts $file [join [list - macro [get_full_name $pin] rise nan nan [gates_above $pin]] \t]
            }
            foreach clock $clocks {
                set early [get_property $pin arrival_min_rise]
                set late [get_property $pin arrival_max_rise]
                puts $file [join [list [get_name $clock] macro [get_full_name $pin] rise $early $late [gates_above $pin]] \t]
                incr count
            }
        }
    }
}
check_progress "listed $count clock pins of $instances macros"
close $file
puts "$check_tag: $check_label done"
