# Timing model read-back
source [file dirname [info script]]/settings.tcl

set top $layout::flow(top)
set stem [flow_env VIEWS_STEM $top]
set models [flow_env VIEWS_MODELS ""]
set table [flow_env VIEWS_TABLE build/views/timing_check.txt]
if {[llength $models] < 2} {
    flow_fail "VIEWS_MODELS names [llength $models] models, where corner:file pairs from slow to fast are needed"
}

# Read the models, one corner each
set_thread_count $layout::flow(threads)
set corners [lmap model $models {lindex [split $model :] 0}]
define_corners {*}$corners
foreach model $models {
    lassign [split $model :] corner lib
    read_liberty -corner $corner $lib
    if {![info exists pins]} {
        set pins [get_lib_pins */$top/*]
    }
}
if {[llength $pins] == 0} {
    flow_fail "the first model has no cell $top"
}

# Wrap the block in a probe design
set directions [dict create]
set bits [dict create]
foreach pin $pins {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
        dict lappend bits $name $index
    }
    dict set directions $name [get_property $pin direction]
}
set ports [dict keys $directions]
set probe "module ${top}_probe (\n    [join $ports ",\n    "]\n);\n"
foreach port $ports {
    set range ""
    if {[dict exists $bits $port]} {
        set indices [lsort -integer [dict get $bits $port]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    append probe "    [dict get $directions $port] $range$port;\n"
}
set connections [lmap port $ports {string cat ".$port" "($port)"}]
append probe "    $top u_block (\n        [join $connections ",\n        "]\n    );\nendmodule\n"
set file [open [file rootname $table].v w]
puts -nonewline $file $probe
close $file
read_verilog [file rootname $table].v
link_design ${top}_probe

# Time every output from every clock
# With propagated clocks and no output delay, an output's arrival is the model's clock-to-output.
foreach pin $pins {
    if {[get_property $pin is_clock]} {
        create_clock -name [get_name $pin] -period 10000 [get_ports [get_name $pin]]
    }
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Compare the corners
set file [open $table w]
puts $file [format "%-24s %-10s %s" output clock [join [lmap corner $corners {format %8s $corner}] " "]]
set timed 0
set untimed 0
set faults {}
set slowest [dict create]
set outputs [lsort -dictionary -index 0 [lmap output [all_outputs] {list [get_name $output] $output}]]
foreach output $outputs {
    lassign $output port object
    set arrivals {}
    set clock ""
    foreach corner $corners {
        set path [lindex [find_timing_paths -path_delay max -to $object -scenes $corner -sort_by_slack] 0]
        if {$path eq ""} {
            lappend arrivals ""
            continue
        }
        set clock [get_name [get_property $path startpoint_clock]]
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
    }
    if {[lsearch -exact $arrivals ""] >= 0} {
        if {[llength [lsearch -all -exact $arrivals ""]] == [llength $corners]} {
            incr untimed
        } else {
            lappend faults "$port is timed at some corners only"
        }
        continue
    }
    incr timed
    puts $file [format "%-24s %-10s %s" $port $clock [join [lmap arrival $arrivals {format %8.1f $arrival}] " "]]
    foreach slower [lrange $arrivals 0 end-1] faster [lrange $arrivals 1 end] \
        slow_corner [lrange $corners 0 end-1] fast_corner [lrange $corners 1 end] {
        if {$faster >= $slower} {
            lappend faults [format "%s takes %.1f ps at %s, no faster than %.1f ps at %s" \
                $port $faster $fast_corner $slower $slow_corner]
        }
    }
    if {![dict exists $slowest $clock] || [lindex $arrivals 0] > [lindex [dict get $slowest $clock] 1 0]} {
        dict set slowest $clock [list $port $arrivals]
    }
}
close $file

# Show the slowest output of each clock
foreach clock [lsort [dict keys $slowest]] {
    lassign [dict get $slowest $clock] port arrivals
    set figures [lmap corner $corners arrival $arrivals {format "%s %.1f" $corner $arrival}]
    puts "VIEWS-READBACK $clock to $port: [join $figures {, }] ps"
}
puts "VIEWS-READBACK $timed outputs timed at [llength $corners] corners, $untimed untimed at every corner"
if {$timed == 0} {
    flow_fail "no output of $top is timed"
}
if {[llength $faults] > 0} {
    flow_fail "[llength $faults] outputs out of corner order, such as [join [lrange $faults 0 2] {; }]"
}

puts "VIEWS-DONE readback_$stem"
