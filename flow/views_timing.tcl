# Timing model of one corner
source [file dirname [info script]]/settings.tcl

set views [flow_env VIEWS_DIR build/views]
set top $layout::flow(top)
set stem [flow_env VIEWS_STEM $top]
set corner [flow_env VIEWS_CORNER ""]

# Pick the corner's libraries
# The session holds this corner alone, because with several corners loaded the fast model
# gets the slow corner's minimum periods. The macros' typical view serves at every corner.
switch -- $corner {
    ss { set libs $layout::flow(libs,slow) }
    ff { set libs $layout::flow(libs,fast) }
    tt { set libs [string map {_SS_ _TT_} $layout::flow(libs,slow)] }
    default { flow_fail "VIEWS_CORNER is '$corner', not one of ss, tt and ff" }
}
foreach lib $libs {
    if {![file exists $lib]} {
        flow_fail "$lib is missing"
    }
}

# Read the routed block and its parasitics
set_thread_count $layout::flow(threads)
define_corners $corner
foreach lib $libs {
    read_liberty -corner $corner $lib
}
read_db [flow_env VIEWS_LAYOUT $layout::flow(results)/final.odb]
read_spef -corner $corner $views/${top}_$corner.spef

# Read the constraints behind the clock tree
# They must set no driving cell, so that no driver's delay enters the model's arcs.
set layout::flow(sdc) [flow_env VIEWS_SDC $views/$top.timing.sdc]
set file [open $layout::flow(sdc)]
set constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    flow_fail "$layout::flow(sdc) sets a driving cell"
}
set ::clock_tree_built 1
flow_read_sdc $views/logs/timing_${stem}_$corner.sdc.log
set_propagated_clock [all_clocks]

# Report the worst slack
foreach delay {max min} check {setup hold} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        flow_fail "no $check path is timed at $corner"
    }
    puts [format "VIEWS-TIMING %s worst %s slack %.1f ps at %s" $corner $check $worst $endpoint]
}

# Write the model
write_timing_model -scene $corner -library_name ${stem}_$corner -cell_name $top $views/${stem}_$corner.lib
puts "VIEWS-LIB ${stem}_$corner.lib written with core_clk at [format %.2f [get_property [get_clocks core_clk] period]] ps"

puts "VIEWS-DONE timing_${stem}_$corner"
