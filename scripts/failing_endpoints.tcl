# Failing endpoints at one corner
source [file join [file dirname [info script]] check_session.tcl]

# Time recovery, removal and clock gating checks too, as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
suppress_message STA 1010

proc kind_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[get_property [$pin instance] ref_name] in $layout::flow(macro_cells)} {
        return macro
    }
    return cell
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return -
    }
    return [get_name $clock]
}

# Setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $check_corner]

# List every endpoint whose worst path has negative slack
set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
check_progress "found [llength $ends] failing $side endpoints"

# Write one line per endpoint
set file [open $check_work/failing_$check_corner.tsv w]
puts $file "slack_ps\trole\tstart\tend\tstart_kind\tend_kind\tlaunch\tcapture"
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $file [join [list [format %.3f [expr {[$end slack] * 1e12}]] [$end check_role] \
        [get_full_name $start] [get_full_name $finish] [kind_of $start] [kind_of $finish] \
        [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]] \t]
}
close $file

# Give the worst slack of the named path groups: the LMS accumulate into the banks' write ports and
# the carrier outputs' tready
set named [dict create \
    lms_accumulate [list -to [get_pins -quiet {u_lms*.u_bank.u_macro/wdata_in*}]] \
    output_tready [list -from [get_ports -quiet {m_axis_c*_tready}]]]
set file [open $check_work/named_$check_corner.tsv w]
dict for {name range} $named {
    if {[llength [lindex $range 1]] == 0} {
        error "the path group $name matches no pin"
    }
    set paths [sta::find_timing_paths -path_delay $side {*}$range -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "the path group $name has no timed path"
    }
    set path [lindex $paths 0]
    puts $file [join [list $name [format %.3f [expr {[$path slack] * 1e12}]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $file

set file [open $check_work/worst_$check_corner.txt w]
puts $file [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
close $file
check_progress "worst $side slack [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]] ps"
puts "$check_tag: $check_label done"
