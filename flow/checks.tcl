# Checks that stop the flow

# Fail on an illegal macro
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
    set m4_step [lindex [$m4_grid getGridPatternY 0] 2]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set pin [lindex [[lindex [[lindex [[$inst getMaster] getMTerms] 0] getMPins] 0] getGeometry] 0]
        set pin_middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$inst getOrient] in {R0 MY}} {
            set pin_centre [expr {[$box yMin] + $pin_middle}]
        } else {
            set pin_centre [expr {[$box yMax] - $pin_middle}]
        }
        if {($pin_centre - $m4_origin) % $m4_step} {
            lappend faults "$name has its M4 pins off the tracks"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "check: macro $fault"
    }
    if {[llength $faults]} {
        error "check: [llength $faults] illegal macros"
    }
    puts "check: [llength $macros] macros legal"
}

# Fail on a supply pin without a net and on a broken grid
# The grid check follows the rails to the cells, so it needs legal cell places.
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "check: grid of $net: $message"
        }
    }
    puts "check: every supply pin connected, grid of VDD and VSS whole"
}

# Fail on an unconstrained endpoint
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
    set text [string trim [read [set file [open $report]]]]
    close $file
    if {$text ne ""} {
        puts $text
        error "check: constraints leave endpoints or clocks open, see $report"
    }
    puts "check: every endpoint constrained"
}

# Fail on supply metal of M6 or M7 over a reserved track
# A reserved track takes half a pitch on each side of its centre line.
proc check_reserved_stripes {} {
    global track_offset track_pitch stripe_period stripe_reserved
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set hits 0
    set shapes 0
    foreach layer {M6 M7} {
        set pitch [expr {round($track_pitch($layer) * $dbu)}]
        set period [expr {$stripe_period($layer) * $pitch}]
        lassign $stripe_reserved($layer) first last
        set band_low($layer) [expr {round($track_offset($layer) * $dbu) + $first * $pitch - $pitch / 2}]
        set band_high($layer) [expr {round($track_offset($layer) * $dbu) + $last * $pitch + $pitch / 2}]
        set band_period($layer) $period
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                set boxes {}
                if {[$sbox isVia]} {
                    lassign [$sbox getViaXY] via_x via_y
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    foreach box [$via getBoxes] {
                        set layer [[$box getTechLayer] getName]
                        lappend boxes [list $layer [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                    }
                } else {
                    lappend boxes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
                foreach box $boxes {
                    lassign $box layer x1 y1 x2 y2
                    if {$layer ni {M6 M7}} {
                        continue
                    }
                    incr shapes
                    if {$layer eq "M6"} {
                        set low $y1
                        set high $y2
                    } else {
                        set low $x1
                        set high $x2
                    }
                    set period $band_period($layer)
                    set first_period [expr {int(floor(double($low - $band_high($layer)) / $period))}]
                    set last_period [expr {int(ceil(double($high - $band_low($layer)) / $period))}]
                    for {set k $first_period} {$k <= $last_period} {incr k} {
                        if {$low < $band_high($layer) + $k * $period && $high > $band_low($layer) + $k * $period} {
                            if {$hits < 10} {
                                puts "check: $net_name $layer shape at [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] lies on a reserved track"
                            }
                            incr hits
                            break
                        }
                    }
                }
            }
        }
    }
    if {$hits} {
        error "check: $hits supply shapes of M6 and M7 lie on reserved tracks"
    }
    puts "check: $shapes supply shapes of M6 and M7, none on a reserved track"
}
