# Placement of the slice

# Read the floorplan and the flow's procedures
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $flow_dir/liberty.tcl
read_db $results_dir/floorplan.odb
source $flow_dir/constraints.tcl
source $flow_dir/stripes.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/rules.tcl

# Place globally, driven by timing
global_placement -timing_driven -density 0.60

# Stitch the scan chains by location
stitch_scan_chains 16 1 $results_dir/scan_chains.txt

# Repair slew, capacitance and fanout
# The scan enable is held at 0 in the functional constraints, so it is freed while repair builds its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize with the padding, and join the new cells to the supplies
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports_dir/place_timing.rpt
report_tns >> $reports_dir/place_timing.rpt
report_worst_slack -min >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins fanout} \
    -format full_clock_expanded >> $reports_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/place_timing.rpt
report_design_area >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end > $reports_dir/place_endpoints.rpt

# Report the placed size as signoff counts it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_cells 0
set counted_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        if {[string match TAPCELL* [$master getName]]} {
            set counted_area [expr {$counted_area + $area}]
        }
        continue
    }
    set counted_area [expr {$counted_area + $area}]
    if {![$master isBlock]} {
        incr placed_cells
    }
}
set core [$block getCoreArea]
puts [format "place: %d cells without taps and macros, utilization %.2f%%, worst setup slack %.1f ps, total %.1f ps" \
    $placed_cells [expr {100.0 * $counted_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}] \
    [worst_slack -max] [total_negative_slack -max]]

# Report how full the rows are with the padding counted
set padded [dict create]
foreach name $padded_masters {
    dict set padded $name 1
}
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set padded_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set width [$master getWidth]
    if {[dict exists $padded [$master getName]]} {
        set width [expr {$width + 2 * [[lindex [$block getRows] 0] getSpacing]}]
    }
    set padded_area [expr {$padded_area + double($width) * [$master getHeight]}]
}
puts [format "place: cells with their padding fill %.1f%% of the rows" [expr {100.0 * $padded_area / $row_area}]]

# Write the design for sign-off's early run and for equivalence
write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v

# Check the placed design
check_macros
check_supplies
check_constraints $reports_dir/check_setup.rpt
