# Gray pointer paths at one corner
source [file join [file dirname [info script]] check_session.tcl]

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

# Find each pointer bit by the first synchronizer stage that it feeds
set bits {}
foreach stage [get_cells u_lane_rx*sync_stage1*] {
    set data [get_pins -of_objects $stage -filter "name == D"]
    foreach source [get_fanin -to $data -flat -startpoints_only -only_cells] {
        set name [get_full_name $source]
        if {[string match *sync_stage* $name]} continue
        if {[string match *write_gray* $name] || [string match *read_gray* $name]} {
            lappend bits $source $data
        }
    }
}
check_progress "found [expr {[llength $bits] / 2}] pointer bits"

# Silence the warning that the asynchronous clocks share no period, which every report gives
suppress_message STA 1010

# Report each bit's latest rising and falling path
set entries {}
foreach {source data} $bits {
    foreach edge {rise fall} {
        sta::redirect_string_begin
        set failed [catch {report_checks -from $source -${edge}_to $data -path_delay max -format json} error]
        set report [sta::redirect_string_end]
        if {$failed} {
            error "timing [get_full_name $data] failed: $error"
        }
        lappend entries [format "{\"source\": %s, \"stage\": %s, \"edge\": \"%s\", \"report\": %s}" \
            [json_string [get_full_name $source]] [json_string [get_full_name $data]] $edge [json_string $report]]
    }
}

# Write the reports
set file [open $check_work/gray_$check_corner.json w]
puts $file "\[\n[join $entries ",\n"]\n\]"
close $file
check_progress "wrote $check_work/gray_$check_corner.json"
puts "$check_tag: $check_label done"
