# Synchronizer resolution slack
source [file join [file dirname [info script]] check_session.tcl]

suppress_message STA 1010

# Find the first stages that core_clk samples
# The read pointer synchronizers run on the lane clocks and are left out.
set stages {}
foreach stage [get_cells u_lane_rx*sync_stage1*] {
    set name [get_full_name $stage]
    if {[string match *g_read_gray_sync* $name]} continue
    lappend stages $stage
}
check_progress "found [llength $stages] lane-to-core first stages at core_clk [get_property [get_clocks core_clk] period] ps"

# Time each stage to the next, along the whole chain
set file [open $check_work/sync_$check_corner.tsv w]
puts $file [join {synchronizer from to cell slack_ps arrival_ps required_ps setup_ps clock_slew_ps data_slew_ps \
    period_ps} \t]
foreach stage $stages {
    set name [get_full_name $stage]
    set prefix [string range $name 0 [expr {[string first .sync_stage1 $name] - 1}]]
    set hop 1
    while {[llength [set next [get_cells "$prefix.sync_stage[expr {$hop + 1}]*"]]] > 0} {
        if {[llength $next] != 1} {
            error "$prefix has [llength $next] cells for stage [expr {$hop + 1}]"
        }
        set data [get_pins -of_objects $next -filter "name == D"]
        set ends [sta::find_timing_paths -from $stage -to $data -path_delay max -group_path_count 1 \
            -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            error "no setup path from [get_full_name $stage] to [get_full_name $data]"
        }
        set end [lindex $ends 0]
        set values {}
        foreach value [list [$end slack] [$end data_arrival_time] [$end data_required_time] [$end margin]] {
            lappend values [format %.3f [expr {$value * 1e12}]]
        }

        # Take the slews and the period from properties, which are in the library's unit
        set clock [get_pins -of_objects $stage -filter "name == CLK"]
        set input [get_pins -of_objects $stage -filter "name == D"]
        foreach value [list [get_property $clock slew_max] [get_property $input slew_max] \
            [get_property [get_clocks core_clk] period]] {
            lappend values [format %.3f $value]
        }
        puts $file [join [concat [list $prefix [get_full_name $stage] [get_full_name $next] \
            [get_property $stage ref_name]] $values] \t]
        set stage $next
        incr hop
    }
    if {$hop == 1} {
        error "$name has no second stage"
    }
}
close $file
check_progress "wrote $check_work/sync_$check_corner.tsv"
puts "$check_tag: $check_label done"
