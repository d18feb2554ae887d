# Global routing of the slice

# Read the clock tree database at both corners
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $flow_dir/corners.tcl
read_db $results_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_layers.tcl

# Leave M6 and M7 at the capacity of their free tracks
# Their reserved quarter is already out of the track grid, so a further cut counts it twice. Over the window columns M6
# is the only horizontal layer (the macros block M1 to M4), and a uniform 10% cut there overflowed 450 tracks in a trial.
# M2 to M5 lose 10% to pin access and the rails outside the macros.
foreach layer {M2 M3 M4 M5} {
    set_global_routing_layer_adjustment $layer 0.10
}

# Hold the clock trunks to M6 and M7
set_clock_trunk_layers

# Route globally, and stop on any overflow
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/groute_congestion.rpt -verbose

# Repair timing on the global routes at both corners
# The scan enable is freed again, so that hold repair sees the scan paths.
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "groute: before repair, $corner setup [format %.1f [worst_slack -max -scene $corner]] ps, hold [format %.1f [worst_slack -min -scene $corner]] ps"
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Legalize the changed cells and route their nets again
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/groute_congestion_final.rpt -verbose

# Check antennas on the global routes
# The kit's technology file has no antenna rules, so the check can find nothing; it runs to show that.
puts "groute: antenna violations [check_antennas -report_file $reports_dir/groute_antennas.rpt]"

# Report timing and clocks at both corners
estimate_parasitics -global_routing
report_clock_arrivals $reports_dir/groute_clocks.rpt
foreach corner {slow fast} {
    puts "groute: $corner setup [format %.1f [worst_slack -max -scene $corner]] ps, tns [format %.1f [total_negative_slack -max -scene $corner]] ps,\
        hold [format %.1f [worst_slack -min -scene $corner]] ps"
}
set timing $reports_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing

# Write the design with its routes
write_db $results_dir/groute.odb
write_def $results_dir/groute.def
write_guides $results_dir/groute.guide
