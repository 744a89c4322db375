# Worst endpoints at one corner
source [file join [file dirname [info script]] check_session.tcl]

# Time recovery, removal and clock gating checks too, as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Silence the warning that the asynchronous clocks share no period, which every search gives
suppress_message STA 1010

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc kind_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[get_property [$pin instance] ref_name] in $layout::flow(macro_cells)} {
        return macro
    }
    return cell
}

# Setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $check_corner]
set count $::env(CHECK_PATHS)

# Take the worst few of every path group, which holds the worst endpoints of the whole block
set ends [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
check_progress "found [llength $ends] $side paths"

# Keep what each path end gives before the next search, which frees the ends
set found {}
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    lappend found [list $start $finish [picoseconds [$end slack]] [$end check_role] [kind_of $start] [kind_of $finish]]
}

# Report each path in full, keeping the slack at full precision, which the report rounds
set entries {}
foreach path $found {
    lassign $path start finish slack role start_kind end_kind
    set from $start
    if {$start_kind ne "port"} {
        set from [$start instance]
    }
    sta::redirect_string_begin
    set failed [catch {report_checks -from $from -to $finish -path_delay $side -format json} error]
    set report [sta::redirect_string_end]
    if {$failed} {
        error "timing [get_full_name $start] to [get_full_name $finish] failed: $error"
    }
    lappend entries [format "{\"side\": \"%s\", \"slack\": %s, \"role\": %s, \"start_kind\": \"%s\", \"end_kind\": \"%s\", \"report\": %s}" \
        $side $slack [json_string $role] $start_kind $end_kind [json_string $report]]
}

# Write the paths
set file [open $check_work/paths_$check_corner.json w]
puts $file "{\"worst\": [picoseconds [sta::worst_slack_cmd $side]], \"paths\": \[\n[join $entries ",\n"]\n\]}"
close $file
check_progress "wrote $check_work/paths_$check_corner.json"
check_progress "worst $side slack [picoseconds [sta::worst_slack_cmd $side]] ps"
puts "$check_tag: $check_label done"
