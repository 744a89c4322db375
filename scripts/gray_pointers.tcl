# Gray pointer paths at one corner
source [file join [file dirname [info script]] check_session.tcl]

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc clock_pin {cell} {
    return [get_pins -of_objects $cell -filter "name == CLK"]
}

# Find each pointer bit by the first synchronizer stage that it feeds
set bits {}
foreach stage [get_cells u_lane_rx*sync_stage1*] {
    set data [get_pins -of_objects $stage -filter "name == D"]
    set sources [get_fanin -to $data -flat -startpoints_only -only_cells]
    foreach source $sources {
        set name [get_full_name $source]
        if {[string match *sync_stage* $name]} continue
        if {[string match *write_gray* $name] || [string match *read_gray* $name]} {
            lappend bits $source $stage [llength $sources]
        }
    }
}
check_progress "found [expr {[llength $bits] / 3}] pointer bits"

# Silence the warning that the asynchronous clocks share no period, which every report gives
suppress_message STA 1010

# Report each bit's latest rising and falling path, and the arrivals at both ends
set entries {}
foreach {source stage fanin} $bits {
    set data [get_pins -of_objects $stage -filter "name == D"]
    set launch [clock_pin $source]
    set capture [clock_pin $stage]
    if {[llength $launch] != 1 || [llength $capture] != 1} {
        error "[get_full_name $source] or [get_full_name $stage] has no single CLK pin"
    }

    # Take the arrivals from the pins, which keep the clock latency that the constraint ignores
    set arrivals {}
    foreach {key pin property} [list \
        launch_early $launch arrival_min_rise launch_late $launch arrival_max_rise \
        capture_early $capture arrival_min_rise capture_late $capture arrival_max_rise \
        data_early_rise $data arrival_min_rise data_early_fall $data arrival_min_fall \
        data_late_rise $data arrival_max_rise data_late_fall $data arrival_max_fall] {
        lappend arrivals "[json_string $key]: [json_string [get_property $pin $property]]"
    }

    foreach edge {rise fall} {
        sta::redirect_string_begin
        set failed [catch {report_checks -from $source -${edge}_to $data -path_delay max -format json} error]
        set report [sta::redirect_string_end]
        if {$failed} {
            error "timing [get_full_name $data] failed: $error"
        }
        lappend entries [format "{\"source\": %s, \"stage\": %s, \"edge\": \"%s\", \"fanin\": %d, %s, \"report\": %s}" \
            [json_string [get_full_name $source]] [json_string [get_full_name $data]] $edge $fanin \
            [join $arrivals ", "] [json_string $report]]
    }
}

# Write the reports
set file [open $check_work/gray_$check_corner.json w]
puts $file "\[\n[join $entries ",\n"]\n\]"
close $file
check_progress "wrote $check_work/gray_$check_corner.json"
puts "$check_tag: $check_label done"
