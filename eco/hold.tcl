# Recovery ECO hold repair

# Read the database without hold buffers
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
set results_dir $::env(RECOVERY_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
source $flow_dir/corners.tcl
read_db $results_dir/unbuffer.odb
set ::clock_tree_built 1
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_layers.tcl
source $flow_dir/clock_report.tcl
source $eco_dir/common.tcl

# Hold margin at FF on the flow's extraction and setup aim at SS, in ps
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set setup_aim $::env(RECOVERY_SETUP_AIM)

# Time the joined nets with the scan enable free, as the repair sees them
extract_for_timing $extraction_rules
unset_case_analysis [get_ports scan_en]
report_recovery_slack "hold: before repair"

# Note the cells as they stand
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [[$inst getMaster] getName]
}

# Give the cells that are not among those noted, renamed with a prefix and a count
proc rename_new_cells {prefix} {
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::standing $name]} {
            incr renamed
            if {![$inst rename $prefix$renamed]} {
                error "hold: $name could not be renamed $prefix$renamed"
            }
            dict set ::standing $prefix$renamed [[$inst getMaster] getName]
        }
    }
    return $renamed
}

# Repair slew and hold between the marks of an incremental route
# The joined nets load their drivers more, so slews are repaired to 88% of their limits first, as the release's ECO
# did, since the flow's extraction read slews within 12% of sign-off's. New cells are named apart from the release's.
set released $standing
remove_fillers
global_route -start_incremental
repair_design -slew_margin 12
set slew_buffers [rename_new_cells recovery_slew_]
unset_dont_use $hold_cells
repair_hold_to_margin $hold_margin $setup_aim
set_dont_use $hold_cells
set hold_buffers [rename_new_cells recovery_hold_]
set resized 0
dict for {name master} $released {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
        puts "hold: $name resized from $master to [[$inst getMaster] getName]"
    }
}
puts "hold: $slew_buffers slew buffers and $hold_buffers hold buffers added, $resized cells resized"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [dict get $released $name] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Route the changed nets and finish the layout
route_changes hold
finish_layout hold
write_stage recovery

# Time the result on a fresh extraction, functional and with the scan enable free
extract_for_timing $extraction_rules
report_recovery_slack "hold: after repair, scan enable free"
set_case_analysis 0 [get_ports scan_en]
report_recovery_slack "hold: after repair, functional"
report_clock_arrivals $reports_dir/recovery_clocks.rpt
puts "hold: standard-cell leakage at SS [format %.4f [leakage_mw slow]] mW"
report_flavours "hold: after"
set timing $reports_dir/recovery_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "hold: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
