# Keflavik-DPD functional mode

# Clocks
# core_clk's period in ps is the configuration's one variable, CORE_CLK_PERIOD_PS: 941.18 for the
# 1062.5 MHz grade and 813.80 for the 1228.8 MHz grade. Its setup uncertainty is 3% of the period,
# rounded up to 0.01 ps.
if {![info exists ::env(CORE_CLK_PERIOD_PS)] || ![string is double -strict $::env(CORE_CLK_PERIOD_PS)]} {
    error "CORE_CLK_PERIOD_PS must give core_clk's period in ps"
}
set core_period $::env(CORE_CLK_PERIOD_PS)
set core_setup_uncertainty [expr {ceil(round($core_period * 3.0 * 1000.0) / 1000.0) / 100.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Time the recovered lane clocks at +100 ppm, their fastest
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 4068.6 [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 122.07 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 8 [get_clocks lane_clk$lane]
}

create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 240 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Hold scan shift off, leaving the clock gates to their own enables
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that every reset passes its synchronizer
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the macros 10%, since their timing comes from a typical view only
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count carrier and register budgets from the mean clock arrival
# Sign-off loads its SDC helper before it reads this file, and names it by no variable, so the
# helper is sourced here only where the session lacks it, from the path that make exports.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_HELPER)
}

# core_clk: north edge, carrier inputs
set core_outside [at_mean_arrival core_clk]
set north_inputs [get_ports {s_axis_c*_tdata[*] s_axis_c*_tvalid}]
set_input_delay {*}$core_outside -max 375 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
# Time the ready at the carrier outputs' 425 ps, since it runs against its stream. Section Port timing
# of the Keflavik-DPD interface gives each ready the figure of its own direction.
set_output_delay {*}$core_outside -max 425 [get_ports s_axis_c*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_c*_tready]

# core_clk: east edge, carrier outputs
set east_outputs [get_ports {m_axis_c*_tdata[*] m_axis_c*_tvalid}]
set_output_delay {*}$core_outside -max 425 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
# Time the ready at the carrier inputs' 375 ps, since it runs against its stream. Section Port timing
# of the Keflavik-DPD interface gives each ready the figure of its own direction.
set_input_delay {*}$core_outside -max 375 [get_ports m_axis_c*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_c*_tready]

# lane_clk0 to 3: west edge, counted from the clock pin that the PHY forwards
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "lane${lane}_*"]
    set_input_delay -clock lane_clk$lane -max 1830 $lane_inputs
    set_input_delay -clock lane_clk$lane -min 200 $lane_inputs
}

# cfg_clk: south edge, register port
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Scan chains
# The chains carry nothing in this mode, so each port gets its chain's clock and a nominal 100 ps;
# scan_en held at 0 leaves no timed path through them.
set outside_of [dict create core_clk $core_outside cfg_clk $cfg_outside]
foreach lane {0 1 2 3} {
    dict set outside_of lane_clk$lane [at_mean_arrival lane_clk$lane]
}
set chain 0
foreach clock [concat [lrepeat 16 core_clk] lane_clk0 lane_clk1 lane_clk2 lane_clk3 cfg_clk] {
    set outside [dict get $outside_of $clock]
    set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Asynchronous resets
# Give each reset pin its domain's clock, so that every input has a delay
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane 0 [get_ports lane_rst_n$lane]
}
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# Bound each reset pin to one period of its own clock in place of recovery, because it asserts
# asynchronously and its synchronizers release it; the bound is read from the clock, so that it follows
# the configuration's period. Drop hold from each, since the synchronizers release it.
set reset_clocks [dict create core_rst_n core_clk cfg_rst_n cfg_clk]
foreach lane {0 1 2 3} {
    dict set reset_clocks lane_rst_n$lane lane_clk$lane
}
dict for {reset_pin reset_clock} $reset_clocks {
    set_max_delay -ignore_clock_latency [get_property [get_clocks $reset_clock] period] -from [get_ports $reset_pin]
    set_false_path -hold -from [get_ports $reset_pin]
}

# Crossings
set period [dict create]
set domain [dict create]
foreach clock [all_clocks] {
    dict set period [get_name $clock] [get_property $clock period]
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [get_full_name $cell] [get_name $clock]
    }
}

# Bound each Gray pointer bit from its register to the synchronizer's first stage, 600 ps so that all
# bits of a pointer arrive within one core cycle. Pointer registers are recognized by gray in their names.
set pointer_pattern *gray*
set stage_pattern *sync_stage1*
set gray_inputs {}
set gray_sources {}
foreach cell [get_cells -hierarchical $stage_pattern] {
    set name [get_full_name $cell]
    if {![dict exists $domain $name]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_name $pin] eq "D"} {
            set data $pin
        }
    }
    foreach source [get_fanin -to $data -flat -startpoints_only -only_cells] {
        set source_name [get_full_name $source]
        if {![string match $pointer_pattern $source_name] || ![dict exists $domain $source_name]} continue
        if {[dict get $domain $source_name] eq [dict get $domain $name]} continue
        lappend gray_inputs [get_full_name $data]
        lappend gray_sources $source_name
        # Bound the pointer bit to 600 ps
        set_max_delay -ignore_clock_latency 600 -from $source -to $data
        # Drop hold on the pointer bit, which its synchronizer samples at any time
        set_false_path -hold -from $source -to $data
    }
}

# Check the pointer bit count
# Stop the session unless all 40 bits (eight pointers of five) were bounded, each to its own first
# stage. A renamed pointer or stage would otherwise fall silently to the one-period bound below.
set gray_found [list [llength [lsort -unique $gray_sources]] [llength [lsort -unique $gray_inputs]] \
    [llength $gray_inputs]]
if {$gray_found ne {40 40 40}} {
    lassign $gray_found sources stages pairs
    error "Gray pointer bounds: $sources pointer bits ($pointer_pattern) and $stages first stages\
        ($stage_pattern) found in $pairs pairs, where 40 of each in 40 pairs are needed"
}

# Collect the launch points of each clock, its registers and the inputs timed on it
dict lappend launch_points core_clk {*}$north_inputs {*}[get_ports m_axis_c*_tready]
foreach lane {0 1 2 3} {
    dict lappend launch_points lane_clk$lane {*}[get_ports "lane${lane}_*"]
}
dict lappend launch_points cfg_clk {*}$register_inputs
foreach clock [all_clocks] {
    dict lappend launch_points [get_name $clock] {*}[all_registers -clock $clock -output_pins]
}

# Bound every other crossing to one period of the receiving clock. These are synchronized levels, which a
# synchronizer samples at any time, and held words, which are read only after their level has crossed.
foreach launching [dict keys $launch_points] {
    set crossing_ends [dict create]
    foreach pin [get_fanout -from [dict get $launch_points $launching] -flat -endpoints_only] {
        if {[$pin is_top_level_port] || [get_full_name $pin] in $gray_inputs} continue
        set cell [get_full_name [$pin instance]]
        if {[dict exists $domain $cell] && [dict get $domain $cell] ne $launching} {
            dict lappend crossing_ends [dict get $domain $cell] $pin
        }
    }
    foreach receiving [dict keys $crossing_ends] {
        set pins [dict get $crossing_ends $receiving]
        # Bound the levels and words to one receiving period
        set_max_delay -ignore_clock_latency [dict get $period $receiving] -from [get_clocks $launching] -to $pins
        # Drop hold on the levels and words, since none is sampled on a known edge
        set_false_path -hold -from [get_clocks $launching] -to $pins
    }
}
