# Timing and limit repair on the routed slice

# Read the final database at both corners
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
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

# Time the routed wires
extract_for_timing $extraction_rules

# Find the ports that meet logic directly
# Sign-off asks for a buffer between every switching port and its logic. Clock inputs and the held scan enable have
# their trees, and ports on tie cells never switch. Hold repair may have sized a port buffer to a hold cell.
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
        if {[lsearch -regexp -not $masters {^(BUF|HB)}] >= 0} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Find the pins whose slew lies within the margin of its limit, with their slews
# The limits are the library's 320 ps on every cell pin, the SRAM views' own limit on their inputs and the
# constraints' 200 ps on the outputs.
proc slew_pins_near_limit {margin} {
    set found {}
    foreach net [get_nets -hierarchical *] {
        foreach pin [get_pins -quiet -of_objects $net] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set limit 320.0
            if {[info exists ::macro_slew_limits($master)]} {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set limit $::macro_slew_limits($master)
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew ne "INF" && $slew > (1.0 - $margin / 100.0) * $limit} {
                lappend found [format "%s %.1f" [get_full_name $pin] $slew]
            }
        }
    }
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set slew [get_property $port slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > (1.0 - $margin / 100.0) * 200.0} {
            lappend found [format "%s %.1f" [get_full_name $port] $slew]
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

# Count the markers of a rule check report
proc count_markers {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Gather the nets that the router's markers name, signal nets only
proc marker_nets {report} {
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

# Find the hold cells that drive a long net with a slew over a share of its limit
# A hold cell has the weakest output of the library. On the 1.2 GHz grade's first RVT-flop database the flow's
# extraction read the slew at the end of an 87 um net behind an HB1xp67 port buffer 38% below sign-off's (244 against
# 338 ps), where pins at half their limit or more read at most 10% low at the 99th percentile (make extraction-compare).
# Such a cell on a net of min_length um or more is held to (100 - margin)% of the 320 ps limit; over it, the cell
# becomes a buffer and hold repair pads at its loads instead.
proc weak_long_drivers {min_length margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$length < $min_length} {
            continue
        }
        set slew [get_property [get_pins [$inst getName]/Y] slew_max]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
                set slew [expr {max($slew, $load_slew)}]
            }
        }
        if {$slew > (1.0 - $margin / 100.0) * 320.0} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Find the signal nets on the pins and cells within a distance of any marker of a router report
# A marker at a macro pin can stay through rounds that route only its own net, when the nets on the pins beside it
# hold the only ways in. Their wires are then removed too.
proc marker_neighbour_nets {report distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($distance * $dbu)}]
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
        }
    }
    close $file
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            continue
        }
        set near_inst 0
        set inst_box [$inst getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$inst_box xMax] >= $x0 && [$inst_box xMin] <= $x1 && [$inst_box yMax] >= $y0 && [$inst_box yMin] <= $y1} {
                set near_inst 1
                break
            }
        }
        if {!$near_inst} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$master isBlock]} {
                # A macro counts only by the pins near the marker
                set pin_box [$iterm getBBox]
                set near_pin 0
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$pin_box xMax] >= $x0 && [$pin_box xMin] <= $x1 && [$pin_box yMax] >= $y0 && [$pin_box yMin] <= $y1} {
                        set near_pin 1
                        break
                    }
                }
                if {!$near_pin} {
                    continue
                }
            }
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

# Set the repair margin for slew
# The flow's extraction read slews within 12% of sign-off's on every pin at half its limit or more (route_7), so a
# pin repaired to 88% of its limit stays within it at sign-off.
set slew_margin 12
report_slack "before repair"
set ports [bare_ports]
set near [slew_pins_near_limit $slew_margin]
set weak [weak_long_drivers 40 30]
puts "eco: [llength $ports] ports meet logic directly: [lrange $ports 0 9]"
puts "eco: [llength $weak] hold cells drive 40 um or more at over 70% of their slew limit: [lrange $weak 0 9]"
puts "eco: [llength $near] pins within ${slew_margin}% of their slew limit ([lrange $near 0 4]),\
    [sta::max_capacitance_violation_count] over their capacitance limit"
drt::check_drc -output_file $reports_dir/eco_start_drc.rpt
set markers [count_markers $reports_dir/eco_start_drc.rpt]
puts "eco: $markers markers on the routed database"
set worst [expr {min([worst_slack -max], [worst_slack -min])}]
if {$worst >= 0 && ![llength $ports] && ![llength $near] && ![llength $weak] && ![sta::max_capacitance_violation_count] &&
        !$markers} {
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
    # Make the weak drivers of long nets buffers, and keep them so through repair
    # Hold repair may size another driver of a long net down to a hold cell, so its result is searched again, up to
    # three times.
    set buffered {}
    foreach name $weak {
        replace_cell $name BUFx2_ASAP7_75t_R
        lappend buffered $name
    }
    if {[llength $buffered]} {
        set_dont_touch $buffered
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 5 -setup_margin 0
    for {set round 1} {[llength $buffered] && $round <= 3} {incr round} {
        set weak [weak_long_drivers 40 30]
        if {![llength $weak]} {
            break
        }
        puts "eco: hold repair round $round made [llength $weak] more weak drivers of long nets: [lrange $weak 0 9]"
        foreach name $weak {
            replace_cell $name BUFx2_ASAP7_75t_R
            lappend buffered $name
        }
        set_dont_touch $weak
        repair_timing -hold -hold_margin 5 -setup_margin 0
    }
    set_dont_use $hold_cells
    set_case_analysis 0 [get_ports scan_en]
    if {[llength $buffered]} {
        puts "eco: [llength $buffered] weak drivers of long nets made BUFx2_ASAP7_75t_R"
        unset_dont_touch $buffered
    }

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
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $standing $name]} {
            incr added
        } elseif {[dict get $standing $name] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    puts "eco: $added cells added, $resized resized"
    global_connect

    # Route the changed nets again, the clock trunks on M6 and M7
    set_clock_trunk_layers
    global_route -end_incremental
    detailed_route -output_drc $reports_dir/eco_droute_drc.rpt -verbose 1
    set markers [mend_route_markers]
    puts "eco: markers left after routing $markers"

    # Route the nets of any markers left from scratch, up to three times
    # An incremental route can leave markers on nets that it did not touch, and detailed routing may have left some
    # before. Their wires are removed and routed anew, from the second round with the nets beside them.
    for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
        drt::check_drc -output_file $reports_dir/eco_markers_$round.rpt
        set nets [marker_nets $reports_dir/eco_markers_$round.rpt]
        if {![llength $nets]} {
            error "eco: $markers markers left, but none names a signal net (see $reports_dir/eco_markers_$round.rpt)"
        }
        # From the second round on, the nets on the pins and cells within 1 um of a marker are routed anew as well
        if {$round > 1} {
            set named [dict create]
            foreach net $nets {
                dict set named [$net getName] $net
            }
            foreach net [marker_neighbour_nets $reports_dir/eco_markers_$round.rpt 1.0] {
                dict set named [$net getName] $net
            }
            set nets [dict values $named]
        }
        puts "eco: round $round, routing [llength $nets] nets of the markers anew: [lrange [lmap net $nets {$net getName}] 0 9]"
        global_route -start_incremental
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $reports_dir/eco_droute_drc_$round.rpt -verbose 1
        set markers [mend_route_markers]
        puts "eco: round $round, markers left after routing $markers"
    }
    if {$markers > 0} {
        error "eco: $markers markers left after three rounds of routing their nets anew"
    }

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
set markers [count_markers $reports_dir/eco_drc.rpt]
puts "eco: design rule violations after fill $markers"
if {$markers} {
    error "eco: $markers design rule violations after fill (see $reports_dir/eco_drc.rpt)"
}
puts "eco: antenna violations [check_antennas -report_file $reports_dir/eco_antennas.rpt]"

# Write the repaired database before extraction
write_db $results_dir/eco.odb
write_def $results_dir/eco.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $results_dir/eco.v

# Time the repaired layout on a fresh extraction
extract_for_timing $extraction_rules
report_slack "after repair"
set near [slew_pins_near_limit $slew_margin]
puts "eco: after repair, [llength $near] pins within ${slew_margin}% of their slew limit ([lrange $near 0 4]),\
    [sta::max_slew_violation_count] over it, [sta::max_capacitance_violation_count] over their capacitance limit"
set weak [weak_long_drivers 40 30]
puts "eco: after repair, [llength $weak] hold cells drive 40 um or more at over 70% of their slew limit: [lrange $weak 0 9]"
if {[llength $weak]} {
    error "eco: [llength $weak] hold cells still drive long nets near their slew limit"
}
report_clock_arrivals $reports_dir/eco_clocks.rpt
set timing $reports_dir/eco_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
