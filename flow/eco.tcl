# Timing repair on the routed slice

# Read the final database at both corners
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $flow_dir/corners.tcl
read_db $results_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/clock_layers.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set extraction_rules $platform_dir/rcx_patterns.rules

# Time with sign-off's parasitics of each corner where they were extracted from this database, else extract here
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set database_time [file mtime $results_dir/final.odb]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef] &&
        [file mtime $spef_dir/SS.spef] > $database_time && [file mtime $spef_dir/FF.spef] > $database_time} {
    foreach {corner name} {slow SS fast FF} {
        read_spef -corner $corner $spef_dir/$name.spef
    }
    puts "eco: parasitics of sign-off from $spef_dir"
} else {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    puts "eco: parasitics extracted here, since sign-off's are missing or older than the database"
}

# Find the ports that meet logic directly
# Sign-off asks for a buffer between every switching port and its logic. Clock inputs and the held scan enable have
# their trees, and ports on tie cells never switch.
proc bare_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getName] in {core_clk fab_clk scan_en} || $net eq "NULL"} {
            continue
        }
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[lsearch -glob $masters TIE*] >= 0} {
            continue
        }
        if {[lsearch -glob -not $masters BUF*] >= 0} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Report the violations to repair
proc report_slack {label} {
    foreach corner {slow fast} {
        puts "eco: $label, $corner setup [format %.1f [worst_slack -max -scene $corner]] ps,\
            tns [format %.1f [total_negative_slack -max -scene $corner]] ps,\
            hold [format %.1f [worst_slack -min -scene $corner]] ps, tns [format %.1f [total_negative_slack -min -scene $corner]] ps"
    }
}
report_slack "before repair"
set worst [expr {min([worst_slack -max], [worst_slack -min])}]
set ports [bare_ports]
puts "eco: [llength $ports] ports meet logic directly: [lrange $ports 0 9]"
if {$worst >= 0 && ![llength $ports]} {
    puts "eco: no violations, the database is written unchanged"
} else {
    # Note the cells as they stand
    set block [ord::get_db_block]
    set standing [dict create]
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [[$inst getMaster] getName]
    }

    # Repair on the routed database between the marks of an incremental route
    # The scan enable is freed, so that hold repair sees the scan paths too.
    remove_fillers
    global_route -start_incremental
    foreach name $ports {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
            -buffer_name eco_port_buffer -net_name eco_port_net
    }
    unset_case_analysis [get_ports scan_en]
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 5 -setup_margin 0
    set_case_analysis 0 [get_ports scan_en]

    # Legalize only the new and resized cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName] &&
                [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $standing [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
            incr added
        }
    }
    puts "eco: $added cells added, [llength $locked] cells left in place"
    global_connect

    # Route the changed nets again, the clock trunks on M6 and M7
    set_clock_trunk_layers
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/eco_droute_drc.rpt -verbose 1
    puts "eco: markers left after routing [finish_route]"

    # Fill the rows again
    set filler_masters {}
    foreach vt {L R SL} {
        lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $filler_masters
    check_placement -verbose
    global_connect
}

# Check the layout against the router's rules
drt::check_drc -output_file $reports_dir/eco_drc.rpt
puts "eco: antenna violations [check_antennas -report_file $reports_dir/eco_antennas.rpt]"

# Write the repaired database before extraction
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $results_dir/eco.v

# Time the repaired layout on a fresh extraction
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_slack "after repair"
report_clock_arrivals $reports_dir/eco_clocks.rpt
set timing $reports_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
