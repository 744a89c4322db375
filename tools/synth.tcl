# Synthesis of keflavik_dpd

# Take the output folder, constraints and sources
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# Read the slow corner, LVT first
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    puts "synth: reading the SS $flavour cells"
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${flavour}_SS_nldm_*.lib*]
    }
}

# Read the macros last
puts "synth: reading the macros"
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# Bar cells that the layout cannot use
# Every flop must have a scan twin for the swap after the floorplan, so the Q-output flops and the
# scan flops themselves are barred. The fractional-drive cells follow the platform's own list.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and constraints
puts "synth: reading [llength $rtl_files] source files"
read_rtl -top keflavik_dpd {*}$rtl_files
# The constraints source the sign-off helper, which make names in SIGNOFF_SDC_HELPER
read_sdc -read_dir [file dirname $env(SIGNOFF_SDC_HELPER)] $sdc_file

# Keep the clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Gate the registers that have an enable
# Sets of 4 to 64 bits that share an enable get a gate of the RTL's own cell. Synthesis ties the gate's
# test enable low, and the scan swap stage connects it to scan_en. Registers behind one of the RTL's
# gates get none, and so do enables on late or untimed paths. The registers of the memory wrappers
# stay on the ungated tree with their macro, because a gate delays their clock past the macro's.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 64 -not_behind_gates \
    -except {u_delay*.u_ram u_capture*.u_ram}

# Build
puts "synth: building"
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Write the netlist and reports
write_netlist $out_dir/keflavik_dpd.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_results
puts "synth: wrote $out_dir/keflavik_dpd.v"
