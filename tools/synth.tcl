# Synthesis of the slice with gatesyn

lassign $argv out num_banks threads flavours sdc
set rtl_files [lrange $argv 5 end]
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out/reports
puts "synth: NUM_BANKS=$num_banks, $threads threads, flavours $flavours, [llength $rtl_files] RTL files, constraints $sdc"

# Pin the thread count
set_thread_count $threads

# Read the slow corner, the first flavour first
set flavour_tags {L LVT R RVT SL SLVT}
foreach flavour $flavours {
    set vt [dict get $flavour_tags $flavour]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Read the macros last, since the first library sets the units
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Bar the fractional-drive cells, as the platform does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Keep flops to those with a scan twin
# The scan flop SDFHx1 to x4 has only QN, so plain flops are DFFHQNx1 to x3. The scan swap after the floorplan needs the
# twin, so the Q flop DFFHQx4, the falling-edge and set/reset flops, latches and the scan flops themselves are barred here.
set_dont_use {DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL*}

# Keep flops in the first flavour
foreach flavour [lrange $flavours 1 end] {
    set_dont_use "DFFHQN*_ASAP7_75t_${flavour}"
}

# Allow one clock gate cell, the one that the RTL instantiates
set_dont_use {ICG*}
unset_dont_use {ICGx1_ASAP7_75t_R}

# Read the design
read_rtl -top voq_slice -parameter NUM_BANKS=$num_banks {*}$rtl_files

# Keep every register of the RTL under its name, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave 5% of the period for layout
# This derate adds to the 5% of the constraints, since paths that synthesis just meets tend to miss after placement.
set_layout_estimate -figures {derate 0.05}

# Gate the clocks of wide enabled registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Time the ports from the registers' clock edge
# The port budgets count from the mean clock arrival at the registers, so a zero latency stands in for the tree here.
set_clock_latency 0 [get_clocks {core_clk fab_clk}]

# Keep the clock gates that the RTL instantiates
set instantiated_gates [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R}]
puts "synth: [llength $instantiated_gates] instantiated clock gates kept"
if {[llength $instantiated_gates]} {
    set_dont_touch $instantiated_gates
}

# Build the netlist, with the stages and hints for equivalence
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints

# Write the reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/registers.tsv
report_results

# Write the netlist
write_netlist $out/voq_slice.v
puts "synth: wrote $out/voq_slice.v"
