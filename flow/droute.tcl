# Detailed routing, fill and the final database of the slice

# Read the globally routed database at both corners
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
source $flow_dir/corners.tcl
read_db $results_dir/groute.odb
set ::clock_tree_built 1
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_layers.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Hold the clock trunks to M6 and M7
set_clock_trunk_layers

# Route in detail along the global guides
detailed_route -output_drc $reports_dir/droute_drc.rpt -verbose 1
puts "droute: markers left after routing [mend_route_markers]"

# Check antennas on the routed wires
puts "droute: antenna violations [check_antennas -report_file $reports_dir/droute_antennas.rpt]"

# Fill every gap in the rows, taps kept
# Each threshold flavour needs fillers of its own implant.
# Decap cells are left out, since cells added after routing can break spacing to the wires; fillers have no metal.
set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# Check the routed and filled layout against the router's rules
drt::check_drc -output_file $reports_dir/final_drc.rpt
set report [open $reports_dir/final_drc.rpt]
puts "droute: design rule violations after fill [regexp -all -line {^violation type:} [read $report]]"
close $report

# Write the final database before extraction, which drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $filler_masters $results_dir/final.v

# Time the extracted layout at both corners
extract_for_timing $platform_dir/rcx_patterns.rules
report_clock_arrivals $reports_dir/final_clocks.rpt
foreach corner {slow fast} {
    puts "droute: $corner setup [format %.1f [worst_slack -max -scene $corner]] ps, tns [format %.1f [total_negative_slack -max -scene $corner]] ps,\
        hold [format %.1f [worst_slack -min -scene $corner]] ps, tns [format %.1f [total_negative_slack -min -scene $corner]] ps"
}
set timing $reports_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
