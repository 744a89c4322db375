# Routed layout for one corner
source [file join [file dirname [info script]] .. flow settings.tcl]

set check_corner $::env(CHECK_CORNER)
set check_label [dict get {slow SS fast FF} $check_corner]
set check_work $::env(CHECK_WORK)
set check_tag $::env(CHECK_TAG)

proc check_progress {message} {
    puts "$::check_tag: $::check_label $message"
    flush stdout
}

# Read the kit views and the layout
# With CHECK_ICG_LIBERTY naming a folder, the clock gates are read from copies there without the
# enable condition on CLK->GCLK, as sign-off reads them, so that scan_en at 1 leaves their clocks running.
read_lef $layout::flow(tech_lef)
foreach lef [concat $layout::flow(cell_lefs) $layout::flow(macro_lefs)] {
    read_lef $lef
}
set check_libs $layout::flow(libs,$check_corner)
if {[info exists ::env(CHECK_ICG_LIBERTY)] && $::env(CHECK_ICG_LIBERTY) ne ""} {
    set check_libs [exec [flow_env PYTHON python3] [file join [file dirname [info script]] icg_liberty.py] \
        --out $::env(CHECK_ICG_LIBERTY) {*}$check_libs 2>@ stderr]
    check_progress "clock gates read from copies in $::env(CHECK_ICG_LIBERTY)"
}
foreach lib $check_libs {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
check_progress "read [llength [get_cells *]] cells from $::env(CHECK_DEF)"

# Read the parasitics ahead of the constraints, so that the port budgets' reference pins, which the
# constraints pick from the clock arrivals, are picked on the routed wires
read_spef $::env(CHECK_SPEF)

# Read the constraints with the tree built
set ::clock_tree_built 1

# Catch their messages as a string, because with_output_to_variable would hide an error
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [sta::redirect_string_end]
set file [open $check_work/sdc_$check_corner.log w]
puts -nonewline $file $messages
close $file
if {$failed} {
    error "reading $::env(CHECK_SDC) failed: $error"
}

# Stop on any constraint that matches nothing
set unmatched [lsearch -all -inline -regexp [split $messages \n] {not found|does nothing|match(es|ed)? nothing}]
if {[llength $unmatched] > 0} {
    error "constraints that match nothing:\n[join $unmatched \n]"
}
set_propagated_clock [all_clocks]
check_progress "read $::env(CHECK_SDC)"

# Read the parasitics again, so that the loads that the constraints set are timed with them
read_spef $::env(CHECK_SPEF)
check_progress "read $::env(CHECK_SPEF)"
