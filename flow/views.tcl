# Hand-off views of one corner

# Read only this corner's cells, so that the timing model takes this corner's delays alone
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
    foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner $corner [glob $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
}
read_db $::env(VIEWS_DB)
source $platform_dir/setRC.tcl

# Extract the routed layout and write its parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/voq_slice_$corner.spef
puts "views: $corner parasitics in $views_dir/voq_slice_$corner.spef"

# Read the constraints behind the built tree, then the parasitics again for the loads that they set
# The constraints here lack set_driving_cell, since a timing model would count the port driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $views_dir/voq_slice_$corner.spef
puts "views: $corner setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Write the timing model of this corner
write_timing_model -library_name voq_slice_$corner $views_dir/voq_slice_$corner.lib
puts "views: $corner timing model in $views_dir/voq_slice_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/voq_slice.lef
    puts "views: abstract in $views_dir/voq_slice.lef"
}
