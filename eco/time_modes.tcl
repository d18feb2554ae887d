# Timing of an ECO database in one mode at both corners

# Read the database with both corners' cells
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
source $::env(PNR_HOOKS)
source $flow_dir/corners.tcl
read_db $::env(TIME_DB)
set ::clock_tree_built 1
read_sdc $::env(TIME_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
source $eco_dir/common.tcl
set mode $::env(TIME_MODE)

# Extract the wires and report both corners, the worst paths and the limits
extract_for_timing $extraction_rules
report_recovery_slack "time: $mode"
set report $::env(TIME_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "time: $mode, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over\
    their capacitance limit"
