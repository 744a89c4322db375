# Synchronizer resolution slack
source [file join [file dirname [info script]] check_session.tcl]

suppress_message STA 1010

# Find every crossing into core_clk
# The launch points are the registers of every other clock and the inputs that the constraints time on
# another clock. The scan inputs are left out, since scan_en holds every chain off in this mode. Each
# register pin of core_clk that these reach is a crossing, and is written with its class:
#   synchronizer  the first stage of a synchronizer (sync_stage1), whose chain is timed below
#   held          a word that core_clk takes only once a synchronized level says it is stable: the
#                 register port's held access (u_bridge.access_*) and the lane buffers' words
#                 (u_lane_rxK.head_data, head_marker)
#   unknown       any other pin, which the MTBF check fails on
set core_registers [dict create]
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    dict set core_registers [get_full_name $cell] 1
}
set launch {}
set launching [dict create]
foreach clock [all_clocks] {
    if {[get_name $clock] eq "core_clk"} continue
    foreach pin [all_registers -clock $clock -output_pins] {
        lappend launch $pin
    }
}
foreach pattern {reg_req reg_we reg_addr[*] reg_wdata[*] cfg_rst_n lane_rst_n* lane0_* lane1_* lane2_* lane3_*} {
    foreach port [get_ports $pattern] {
        lappend launch $port
    }
}
set held_patterns {u_bridge.access_write* u_bridge.access_addr* u_bridge.access_wdata* u_lane_rx?.head_data*
    u_lane_rx?.head_marker*}
set crossings {}
set stages {}
foreach pin [get_fanout -from $launch -flat -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    set name [get_full_name $cell]
    if {![dict exists $core_registers $name]} continue
    set class unknown
    if {[string match *.sync_stage1* $name] && [get_name $pin] eq "D"} {
        set class synchronizer
        lappend stages $cell
    } else {
        foreach pattern $held_patterns {
            if {[string match $pattern $name]} {
                set class held
            }
        }
    }
    lappend crossings [list [get_full_name $pin] $class [get_property $cell ref_name]]
}
set file [open $check_work/crossings_$check_corner.tsv w]
puts $file [join {pin class cell} \t]
foreach crossing [lsort -index 0 $crossings] {
    puts $file [join $crossing \t]
}
close $file
check_progress "found [llength $crossings] crossings into core_clk from [llength $launch] launch points,\
    [llength $stages] of them synchronizer first stages, at core_clk [get_property [get_clocks core_clk] period] ps"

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
check_progress "wrote $check_work/crossings_$check_corner.tsv and $check_work/sync_$check_corner.tsv"
puts "$check_tag: $check_label done"
