# Recovery ECO procedures

set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Report setup and hold at both corners
proc report_recovery_slack {label} {
    foreach corner {slow fast} {
        puts "$label, $corner setup [format %.1f [worst_slack -max -scene $corner]] ps,\
            tns [format %.1f [total_negative_slack -max -scene $corner]] ps,\
            hold [format %.1f [worst_slack -min -scene $corner]] ps, tns [format %.1f [total_negative_slack -min -scene $corner]] ps"
    }
}

# Give the standard cells' leakage at one corner in mW, the SRAM macros left out
proc leakage_mw {corner} {
    set scene [sta::find_scene $corner]
    set sum 0.0
    foreach inst [get_cells *] {
        if {[string match fake* [get_property $inst ref_name]]} {
            continue
        }
        lassign [sta::instance_power $inst $scene] internal switching leakage
        set sum [expr {$sum + $leakage}]
    }
    return [expr {$sum * 1000.0}]
}

# Count the standard cells by threshold flavour, the physical-only cells left out
proc report_flavours {label} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    puts "$label, cells by flavour: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL]"
}

# Count the markers of a rule check report
proc marker_count {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Give the signal nets that a rule check report names
proc nets_of_markers {report} {
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach word [lrange $line 1 end] {
            if {[string match net:* $word]} {
                set net [[ord::get_db_block] findNet [string range $word 4 end]]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    close $file
    return [dict values $nets]
}

# Route the changed nets in detail, then route the nets of any marker left anew, up to three times
proc route_changes {label} {
    set reports_dir $::reports_dir
    set_clock_trunk_layers
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/${label}_droute_drc.rpt -verbose 1
    set markers [mend_route_markers]
    puts "$label: markers left after routing $markers"
    for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
        drt::check_drc -output_file $reports_dir/${label}_markers_$round.rpt
        set nets [nets_of_markers $reports_dir/${label}_markers_$round.rpt]
        if {![llength $nets]} {
            error "$label: $markers markers left, but none names a signal net"
        }
        puts "$label: round $round, routing [llength $nets] nets of the markers anew"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $reports_dir/${label}_droute_drc_$round.rpt -verbose 1
        set markers [mend_route_markers]
        puts "$label: round $round, markers left after routing $markers"
    }
    if {$markers > 0} {
        error "$label: $markers markers left after three rounds of routing their nets anew"
    }
}

# Fill the rows, then check the rules, the antennas and the placement
proc finish_layout {label} {
    set fillers {}
    foreach vt {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
    drt::check_drc -output_file $::reports_dir/${label}_drc.rpt
    set markers [marker_count $::reports_dir/${label}_drc.rpt]
    puts "$label: design rule violations after fill $markers"
    if {$markers} {
        error "$label: $markers design rule violations after fill"
    }
    set antennas [check_antennas -report_file $::reports_dir/${label}_antennas.rpt]
    puts "$label: antenna violations $antennas"
    if {$antennas} {
        error "$label: $antennas antenna violations"
    }
}

# Write a stage's database, DEF and netlist
proc write_stage {name} {
    set results_dir $::results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
    set fillers {}
    foreach vt {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    write_verilog -remove_cells $fillers $results_dir/$name.v
}
