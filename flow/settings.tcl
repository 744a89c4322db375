# Layout settings by stage

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The settings live in a namespace of their own, because the constraints run at global
# level and use names such as pins and period for their variables.
namespace eval layout {
    variable flow
    variable floorplan
    variable pins
    variable macros
    variable pdn
    variable scan
    variable place
    variable cts
    variable route
    variable recover

    # Run
    set flow(results) [flow_env FLOW_RESULTS build/flow]
    set flow(reports) $flow(results)/reports
    set flow(netlist) [flow_env SYNTH_NETLIST build/synth/keflavik_dpd.v]
    set flow(sdc) [flow_env FLOW_SDC constraints/flow.sdc]
    set flow(top) keflavik_dpd
    set flow(threads) 4

    # Kit
    # make exports the flow's home, and PLATFORM_DIR where the kit lies elsewhere
    set flow(platform) [flow_env PLATFORM_DIR [flow_env FLOW_HOME ""]/platforms/asap7]
    set flow(tech_lef) $flow(platform)/lef/asap7_tech_1x_201209.lef
    set flow(macro_cells) {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
    set flow(macro_lefs) [lmap macro $flow(macro_cells) {string cat $flow(platform)/lef/$macro.lef}]

    # LVT is the base flavour, and synthesis may also pick RVT and SLVT cells.
    set flow(vts) {L R SL}
    set flow(cell_lefs) [lmap vt $flow(vts) {string cat $flow(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
    set flow(cell_gds) [lmap vt $flow(vts) {string cat $flow(platform)/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
    set flow(site) asap7sc7p5t
    set flow(tap) TAPCELL_ASAP7_75t_L
    set flow(tracks) $flow(platform)/openRoad/make_tracks.tcl
    set flow(rc) $flow(platform)/setRC.tcl

    # Routing layers, of the specification's M1 to M7
    set flow(signal_layers) M2-M7
    set flow(clock_layers) M4-M7

    foreach corner {slow fast} kit_corner {SS FF} {
        set libs {}
        foreach vt $flow(vts) {
            foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
                lappend libs $flow(platform)/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$release
            }
        }
        foreach macro $flow(macro_cells) {
            lappend libs $flow(platform)/lib/NLDM/$macro.lib
        }
        set flow(libs,$corner) $libs
    }

    # The small xp cells crowd the pins, and DFFHQx4 has no scan twin.
    set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR*}

    # Outline
    # First synthesis: 94,660 cells of 14,209.2 um2, among them 20,217 flops. Their scan
    # twins add 1,473.8 um2 (SDFHx1 is 0.0729 um2 larger than DFFHQNx1), and the macros
    # take 4,073.0 um2, so the core needs 19,756.0 / 0.52 = 37,992 um2, or 238.7 x 159.1 um
    # at 1.5:1. That is 4,420 sites of 0.054 um by 592 rows of 0.27 um (238.68 x 159.84 um,
    # 51.8 % and 1.493:1). The row count is a multiple of 8 so that the core's top edge, like
    # its bottom, lies on the M4 track grid and the macros flush with it have their pins on tracks.
    set floorplan(sites) 4420
    set floorplan(rows) 592
    set floorplan(core_space) 2.16
    set floorplan(utilization) 52.0

    # Reserved M7 bands, in M7 tracks counted from the die's west edge
    set floorplan(m7_band_width) 64
    set floorplan(m7_band_pitch) 192

    # Pins
    # Release 1.0's outline and pins, written from a rebuild of its commit by make footprint
    set pins(footprint) [flow_env FLOW_FOOTPRINT signoff/keflavik_dpd.footprint.def]

    # Macros
    # Each row runs west to east from row_x, in facing pairs: the first macro of a pair is
    # turned FN so that its pins, on its west edge when upright, face its partner's. Pairs
    # stand back to back, a gap of two halos apart, so that their obstructions never meet.
    set macros(row_x) 22.032
    set macros(channel) 7.02
    set macros(halo) 0.54
    set macros(pair_gap) 1.08
    set macros(tap_distance) 25
    set macros(mouth_depth) 5.4

    # Each lane receiver takes a region of the west strip, ending short of the macro rows'
    # halo, as tall as its cells need at the lane density. The density is counted before the
    # scan swap, which adds a quarter to each flop, and leaves room for the lane tree.
    # A Gray box of 100 sites by 8 rows holds a pointer's ten scan flops and the gates on
    # their nets at about half its area.
    set macros(lane_width) 20.0
    set macros(lane_density) 0.45
    set macros(gray_box) {5.4 2.16}

    set macros(north) {
        u_capture0 fakeram7_256x32
        u_lms0 fakeregfile_128x64
        u_delay0 fakeram_256x64
        u_delay1 fakeram_256x64
    }
    set macros(south) {
        u_capture1 fakeram7_256x32
        u_lms1 fakeregfile_128x64
        u_delay2 fakeram_256x64
        u_delay3 fakeram_256x64
    }

    # Power grid
    set pdn(rail_width) 0.018
    set pdn(m5_width) 0.12
    set pdn(m5_pitch) 5.4
    set pdn(m5_offset) 0.3
    set pdn(m6_width) 0.288
    set pdn(m6_pitch) 5.4
    set pdn(m6_offset) 0.513
    set pdn(m7_width) 0.544
    set pdn(macro_m5_pitch) 1.728
    set pdn(macro_m5_offset) 0.6
    set pdn(macro_halo) 0.54
    set pdn(m6_m7_cut_pitch) 0.078
    set pdn(dense_macro) fakeregfile_128x64
    set pdn(dense_margin) 5.4

    # Scan chains by clock, in the order of their scan_in bits
    set scan(chains) {core_clk 16 lane_clk0 1 lane_clk1 1 lane_clk2 1 lane_clk3 1 cfg_clk 1}
    set scan(cells) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
    set scan(enable) scan_en

    # The stages of the synchronizers into core_clk, the lane receivers' and the register request's, take
    # the LVT scan flop, which resolves a metastable state with a time constant of 13 ps at SS against the
    # RVT flop's 22.5 ps
    set scan(sync_stages) {^(u_lane_rx\d\.(g_write_gray_sync\[\d+\]\.u_sync|u_lane_up_sync|u_overflow_sync)|u_bridge\.u_request_sync)\.sync_stage\d}
    set scan(sync_flavour) ASAP7_75t_L
    set scan(sync_count) 86
    set scan(buffer) BUFx4_ASAP7_75t_L
    # A scan output's buffer sits at its chain's last flop and drives up to 300 um to the pin, so it is
    # larger and kept out of later sizing. A BUFx4 there came out 29 ps over the slew limit once the
    # power recovery's routing had moved the wire.
    set scan(out_buffer) BUFx8_ASAP7_75t_L
    set scan(fanout) 24

    # Placement
    # Global placement ends at 5 % overflow, so that few cells are left over the macros.
    set place(density) 0.62
    set place(overflow) 0.05

    # Clock trees
    # The skew target is the specification's 80 ps, less 10 ps on each side for the macros
    # hung beside their registers and 10 ps for routing (run 6 went from 21.3 ps at the tree
    # to 29.4 ps at sign-off), over the late derate: (80 - 20 - 10) / 1.05 = 47 ps.
    set cts(wire_layer) M5
    set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set cts(root_buffer) BUFx12f_ASAP7_75t_L
    set cts(max_skew) 47
    set cts(trunk_inset) 1.0
    set cts(cluster_size) 24
    set cts(cluster_diameter) 40
    set cts(macro_clock_pins) {clk rclk wclk}
    set cts(macro_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set cts(hold_margin) 10

    # Routing
    set route(adjustments) {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
    set route(hold_margin) 5
    set route(fillers) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

    # Power recovery
    # Flavours from the fastest to the slowest
    set recover(flavours) {SL L R}
    set recover(modes) {func constraints/func.sdc shift constraints/shift.sdc}

    # Cells kept by name and by placement group
    set recover(synchronizers) {*sync_stage* *release_stage*}
    set recover(gray_groups) {^gray_rx\d_}

    # On release 1.2's layout the flow's extraction gave 7.3 ps less setup slack than sign-off and
    # 0.4 ps more hold slack, so these margins keep sign-off's slack positive. Each change aims
    # 3 ps and 1 ps past them, for the wires of the downsized cells that are routed again.
    set recover(setup_margin) 5
    set recover(hold_margin) 3
    set recover(setup_target) 8
    set recover(hold_target) 4
    set recover(steps) {200 100 50 25 15}
    set recover(rounds) 20

    # The nets of a downsized cell are routed again, so only cells with this much hold slack are
    # downsized.
    set recover(size_hold_floor) 10

    # The kit's slew limit, and the margin under it while changes are chosen: on run 39's layout
    # twelve pins of one rerouted net came out 0.02 to 0.2 ps over the limit without it.
    set recover(slew_limit) 320
    set recover(slew_margin) 10
}

# Session procedures
proc flow_fail {message} {
    puts "FLOW-ERROR $message"
    exit 1
}

proc flow_read_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $layout::flow(libs,$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# Read the constraints and stop on any that match nothing
# The variables that the constraints leave at global level are dropped, so that they
# cannot meet those of the stage scripts.
proc flow_read_sdc {log} {
    set globals [info globals]
    log_begin $log
    read_sdc $layout::flow(sdc)
    log_end
    foreach name [info globals] {
        if {$name ni $globals} {
            unset ::$name
        }
    }
    set unmatched {}
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[flow_unmatched_constraint $line]} {
            lappend unmatched $line
        }
    }
    close $file
    if {[llength $unmatched] > 0} {
        flow_fail "constraints that match nothing:\n[join $unmatched \n]"
    }
}

# Open the database of an earlier stage with its libraries and constraints
# Behind the clock tree the constraints are read with clock_tree_built set, so that the port
# budgets count from the mean clock arrival at the registers.
proc flow_open {from stage {corners slow} {tree_built 0}} {
    set_thread_count $layout::flow(threads)
    file mkdir $layout::flow(reports)
    flow_read_libs $corners
    read_db $layout::flow(results)/$from.odb
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    flow_read_sdc $layout::flow(reports)/$stage.sdc.log
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    flow_set_layers
    flow_dont_use
}

proc flow_set_layers {} {
    source $layout::flow(rc)
    set_routing_layers -signal $layout::flow(signal_layers) -clock $layout::flow(clock_layers)
}

proc flow_dont_use {} {
    set cells {}
    foreach pattern $layout::flow(dont_use) {
        foreach cell [get_lib_cells -quiet */$pattern] {
            lappend cells $cell
        }
    }
    set_dont_use $cells
}

proc flow_save {stage} {
    write_db $layout::flow(results)/$stage.odb
    write_def $layout::flow(results)/$stage.def
    puts "FLOW-SAVED $stage"
}

# Write the netlist without taps and fillers, which have no function
proc flow_write_netlist {file} {
    set physical {}
    foreach pattern [concat [list $layout::flow(tap)] $layout::route(fillers)] {
        foreach cell [get_lib_cells -quiet */$pattern] {
            lappend physical [get_name $cell]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical] $file
}

# Fail where a cell's supply pin is on no net.
proc flow_check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        flow_fail "[llength $open] supply pins on no net, such as [lrange $open 0 9]"
    }
}

# Find the registers on a macro pin's net, also behind inverters and buffers, with those
proc flow_macro_cells {net macro {depth 2}} {
    set cells {}
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $depth == 0} {
        return $cells
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {$cell eq $macro} {
            continue
        }
        if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] in {D Q QN}} {
            lappend cells $cell
        } elseif {[regexp {^(INV|BUF|HB)} $master]} {
            foreach other [$cell getITerms] {
                if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    set found [flow_macro_cells [$other getNet] $cell [expr {$depth - 1}]]
                    if {[llength $found] > 0} {
                        lappend cells $cell {*}$found
                    }
                }
            }
        }
    }
    return [lsort -unique $cells]
}

# Put the inverters and buffers that repairs placed on a Gray pointer bit into its group
# Without this, legalizing moves them out of the group's box, and the bit takes a detour.
proc flow_gather_gray {} {
    set added 0
    foreach group [[ord::get_db_block] getGroups] {
        if {![regexp {^gray_rx\d_} [$group getName]]} {
            continue
        }
        foreach stage [$group getInsts] {
            if {![string match *sync_stage1* [$stage getName]]} {
                continue
            }
            set net [[$stage findITerm D] getNet]
            for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
                set driver NULL
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} {
                    break
                }
                if {[$driver getGroup] eq "NULL"} {
                    $group addInst $driver
                    incr added
                }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    puts "FLOW-GRAY $added repair cells joined the Gray groups"
}

# Fail on untimed endpoints, but for the given pins of cells not yet wired
proc flow_check_constrained {stage {open_pins {}}} {
    set report $layout::flow(reports)/$stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock > $report
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set faults {}
    foreach line $lines {
        set item [string trim $line]
        if {$item eq "" || [regexp {^Warning} $item]} {
            continue
        }
        if {[lsearch -exact $open_pins [lindex [split $item /] end]] >= 0} {
            continue
        }
        lappend faults $item
    }
    if {[llength $faults] > 0} {
        flow_fail "[llength $faults] endpoints or registers untimed, such as [lrange $faults 0 4], see $report"
    }
}

# Report the worst slack and its total by clock, late and early
proc flow_report_timing {stage {delays max}} {
    set report $layout::flow(reports)/$stage.timing.rpt
    set file [open $report w]
    puts $file [format "%-12s %-6s %12s %14s %10s" clock check "worst (ps)" "total (ps)" failing]
    foreach delay $delays {
        set check [dict get {max setup min hold} $delay]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set failing [find_timing_paths -path_delay $delay -to $clock -sort_by_slack \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            set worst [find_timing_paths -path_delay $delay -to $clock -sort_by_slack -group_path_count 1]
            if {[llength $worst] == 0} {
                flow_fail "clock $name times no $check path"
            }
            set slack [get_property [lindex $worst 0] slack]
            puts $file [format "%-12s %-6s %12.1f %14.1f %10d" $name $check $slack $total [llength $failing]]
            puts [format "FLOW-TIMING %s %s worst %s slack %.1f ps, total %.1f ps over %d endpoints" \
                $stage $name $check $slack $total [llength $failing]]
        }
        report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
            -fields {slew capacitance fanout} > $layout::flow(reports)/$stage.$check.rpt
    }
    close $file
    report_design_area
}

# Layout tool's own commands
# make names their file in FLOW_HOOKS. Its flow_* procedures enter each stage's fingerprint like
# those above, so a change there runs the stages again.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
