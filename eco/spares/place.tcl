# Spare cell placement

# Read the ECO 1 database
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. .. flow]
set results_dir $::env(SPARES_DIR)
file mkdir $results_dir
source $::env(PNR_HOOKS)
read_db $::env(SPARES_BASE_DB)
source $flow_dir/rules.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Group content, in placing order: kind, master, input pins
# The tie cell comes first, so that the group gathers round it.
set group_cells {
    tie TIELOx1_ASAP7_75t_L {}
    flop SDFHx1_ASAP7_75t_R {CLK D SE SI}
    xor XOR2x1_ASAP7_75t_SL {A B}
    oa21 OA21x2_ASAP7_75t_SL {A1 A2 B}
    ao21 AO21x1_ASAP7_75t_SL {A1 A2 B}
    nand2_1 NAND2x1_ASAP7_75t_SL {A B}
    nand2_2 NAND2x1_ASAP7_75t_SL {A B}
    nor2_1 NOR2x1_ASAP7_75t_SL {A B}
    nor2_2 NOR2x1_ASAP7_75t_SL {A B}
    buf BUFx2_ASAP7_75t_SL {A}
    inv_1 INVx1_ASAP7_75t_SL {A}
    inv_2 INVx1_ASAP7_75t_SL {A}
}

# Grids of the group sites, in microns, and the standing cells or control registers a bin needs for a group
set logic_pitch $::env(SPARES_LOGIC_PITCH)
set logic_min_cells $::env(SPARES_LOGIC_MIN_CELLS)
set control_pitch $::env(SPARES_CONTROL_PITCH)
set control_min_registers $::env(SPARES_CONTROL_MIN_REGISTERS)
set control_units {u_ahb. u_regs. u_cfg_sync. u_cnt_sync. u_counters. u_issue.}

# Search no further than this from a group's site, in microns
set search_reach 12.0

# Find the masters
set db [ord::get_db]
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Note each row line's height and orientation
# Rows that macros split share a line, and every row starts on the same site grid from the die's origin.
set line_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set line_orient $y [$row getOrient]
}
set rows {}
foreach y [lsort -integer [dict keys $line_orient]] {
    lappend rows [list $y [dict get $line_orient $y]]
}
set row_index [dict create]
set index 0
foreach row $rows {
    dict set row_index [lindex $row 0] $index
    incr index
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "spares: [llength $rows] row lines, site width $site_width, row height $row_height"

# Sort the standing cells into their rows
# Each row keeps its cells as start site, end site, padded and filler flags.
set padded [dict create]
foreach name $padded_masters {
    dict set padded $name 1
}
set row_cells [dict create]
set logic_points {}
set control_points {}
set standing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ne "CORE" && ![string match CORE_* $type]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    set filler [string match FILLER* [$master getName]]
    set first_row [dict get $row_index $y]
    set start [expr {$x / $site_width}]
    set end [expr {$start + [$master getWidth] / $site_width}]
    set is_padded [dict exists $padded [$master getName]]
    for {set r $first_row} {$r < $first_row + $height / $row_height} {incr r} {
        dict lappend row_cells $r [list $start $end $is_padded $filler]
    }
    if {!$filler && ![string match TAPCELL* [$master getName]]} {
        incr standing
        set point [list [expr {($x + [$master getWidth] / 2) / double($dbu)}] [expr {($y + $height / 2) / double($dbu)}]]
        lappend logic_points $point
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            foreach unit $control_units {
                if {[string first $unit $name] == 0} {
                    lappend control_points $point
                    break
                }
            }
        }
    }
}
puts "spares: $standing standing cells, [llength $control_points] registers of the control and counter units"

# Find the free runs of each row
# A run is a stretch of touching fill cells. A site beside a padded standing cell is that cell's padding, so it is
# taken off the run.
set runs [dict create]
dict for {r cells} $row_cells {
    set list {}
    set run_start -1
    set run_end -1
    set left_padded 0
    set previous_end -1
    set previous_padded 0
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell start end is_padded filler
        if {$filler && $run_start >= 0 && $start == $run_end} {
            set run_end $end
        } else {
            if {$run_start >= 0} {
                set right_padded [expr {$start == $run_end && !$filler && $is_padded}]
                set first [expr {$run_start + $left_padded}]
                set last [expr {$run_end - $right_padded}]
                if {$last > $first} {
                    lappend list [list $first $last]
                }
                set run_start -1
            }
            if {$filler} {
                set run_start $start
                set run_end $end
                set left_padded [expr {$previous_end == $start && $previous_padded}]
            }
        }
        set previous_end $end
        set previous_padded [expr {!$filler && $is_padded}]
    }
    if {$run_start >= 0 && $run_end > $run_start + $left_padded} {
        lappend list [list [expr {$run_start + $left_padded}] $run_end]
    }
    dict set runs $r $list
}

# Give the group sites of one grid: the centroid of the points in each bin that holds enough of them
proc grid_sites {points pitch minimum} {
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        set key [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
        dict lappend bins $key $point
    }
    set sites {}
    foreach key [lsort [dict keys $bins]] {
        set members [dict get $bins $key]
        if {[llength $members] < $minimum} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $members {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend sites [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    return $sites
}

set logic_sites [grid_sites $logic_points $logic_pitch $logic_min_cells]
set control_sites [grid_sites $control_points $control_pitch $control_min_registers]
set sites [concat $logic_sites $control_sites]
puts "spares: [llength $logic_sites] group sites on the $logic_pitch um logic grid and [llength $control_sites] on the\
    $control_pitch um control grid"

# Read the places that an earlier try found without pin access or with a rule marker
# A place that failed one spare is kept free of every spare, since the next one to take it would meet the same wires.
set excluded {}
if {[info exists ::env(SPARES_EXCLUDE)] && [file exists $::env(SPARES_EXCLUDE)]} {
    set file [open $::env(SPARES_EXCLUDE)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 3} {
            lappend excluded [lrange $line 1 2]
        }
    }
    close $file
    puts "spares: [llength $excluded] places kept free after failing a spare"
}

# Index the M2 shapes of the routed nets by track
# A spare's pins lie on M1, reached by a V1 from an M2 track over them, and the flop's D, SI and SE pins are M2 bars
# themselves. Wires that already run over a place can shut a pin in, so a place is taken only where every pin keeps a
# free way in.
set m2 [$tech findLayer M2]
set m2_tracks [dict create]
set shape [odb::dbShape]
set m2_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::new_dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set boxes {}
        if {[$shape isVia]} {
            lassign [$shape getViaXY] via_x via_y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                continue
            }
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    lappend boxes [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
                        [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            dict lappend m2_tracks [expr {($y1 + $y2) / 2}] [list $x1 $x2]
            incr m2_shapes
        }
    }
    odb::delete_dbWireShapeItr $iterator
}
puts "spares: [dict size $m2_tracks] M2 tracks hold $m2_shapes shapes of routed nets"

# Note the x spans of the supply grid's M3 shapes in each row
# The grid's via stacks from the M2 rails up to the straps leave M3 patches in every row under a strap. A tie wire that
# must pass beside them was seen to short into them, so a spare keeps clear of them.
set m3_columns [dict create]
set grid_clearance 200
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set on_m3 0
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    if {$layer ne "NULL" && [$layer getName] eq "M3"} {
                        set on_m3 1
                    }
                }
            } elseif {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M3"} {
                set on_m3 1
            }
            if {$on_m3} {
                for {set r [expr {[$sbox yMin] / $row_height}]} {$r <= [$sbox yMax] / $row_height} {incr r} {
                    dict lappend m3_columns $r [list [expr {[$sbox xMin] - $grid_clearance}] [expr {[$sbox xMax] + $grid_clearance}]]
                }
            }
        }
    }
}
puts "spares: M3 shapes of the supply grid in [dict size $m3_columns] rows"

# Tell whether a span of a row comes near the supply grid's M3 shapes
proc near_grid {r left right} {
    if {![dict exists $::m3_columns $r]} {
        return 0
    }
    foreach span [dict get $::m3_columns $r] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
            return 1
        }
    }
    return 0
}

# Note each spare master's signal pins and M2 obstructions, as M1 and M2 boxes in the cell's own frame
set pin_shapes [dict create]
foreach {kind master_name pins} $group_cells {
    set master [find_master $master_name]
    set list {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set m1 {}
        set m2_boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$layer getName] eq "M1"} {
                    lappend m1 $coordinates
                } elseif {[$layer getName] eq "M2"} {
                    lappend m2_boxes $coordinates
                }
            }
        }
        lappend list [list [$mterm getName] $m1 $m2_boxes]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $obstructions]} {
        lappend list [list obstruction {} $obstructions]
    }
    dict set pin_shapes $master_name $list
}
set m2_reach 45
set m2_clearance 36
set track_offsets {45 81 117 153 189 225}

# Tell whether another net's M2 lies on a track between two x positions
proc m2_taken {track x1 x2} {
    if {![dict exists $::m2_tracks $track]} {
        return 0
    }
    foreach span [dict get $::m2_tracks $track] {
        if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
            return 1
        }
    }
    return 0
}

# Tell whether another net's M2 wire ends on a track between two x positions
proc m2_end_near {track x1 x2} {
    if {![dict exists $::m2_tracks $track]} {
        return 0
    }
    foreach span [dict get $::m2_tracks $track] {
        foreach end $span {
            if {$end >= $x1 && $end <= $x2} {
                return 1
            }
        }
    }
    return 0
}

# Tell whether every signal pin of a master keeps a way in at a place
# An M2 pin or obstruction needs its track free along it; an M1 pin needs one track over it free round the via.
proc pins_reachable {master_name left row_y flipped} {
    global row_height m2_reach m2_clearance track_offsets
    foreach pin [dict get $::pin_shapes $master_name] {
        lassign $pin name m1 m2_boxes
        if {[llength $m2_boxes]} {
            foreach box $m2_boxes {
                lassign $box x1 y1 x2 y2
                set centre [expr {($y1 + $y2) / 2}]
                set track [expr {$row_y + ($flipped ? $row_height - $centre : $centre)}]
                if {[m2_taken $track [expr {$left + $x1 - $m2_clearance}] [expr {$left + $x2 + $m2_clearance}]]} {
                    return 0
                }

                # Keep wire ends on the tracks beside off the box's corners
                foreach side {-36 36} {
                    foreach end [list [expr {$left + $x1}] [expr {$left + $x2}]] {
                        if {[m2_end_near [expr {$track + $side}] [expr {$end - $m2_clearance}] [expr {$end + $m2_clearance}]]} {
                            return 0
                        }
                    }
                }
            }
            continue
        }
        set reachable 0
        foreach box $m1 {
            lassign $box x1 y1 x2 y2
            if {$x2 - $x1 > $y2 - $y1} {
                continue
            }
            set x [expr {$left + ($x1 + $x2) / 2}]
            foreach offset $track_offsets {
                set cell_y [expr {$flipped ? $row_height - $offset : $offset}]
                if {$cell_y - 9 < $y1 || $cell_y + 9 > $y2} {
                    continue
                }
                if {![m2_taken [expr {$row_y + $offset}] [expr {$x - $m2_reach}] [expr {$x + $m2_reach}]]} {
                    set reachable 1
                    break
                }
            }
            if {$reachable} {
                break
            }
        }
        if {!$reachable} {
            return 0
        }
    }
    return 1
}

# Take the free slot nearest to a point for a cell, with one free site on each side and a way into every pin
# Gives the row and start site, or an empty list. The rows are searched outward from the point, and a place within a
# micron of one in the list avoid is skipped.
proc take_slot {x y master_name avoid} {
    global rows runs dbu site_width row_height search_reach
    set width [expr {[[find_master $master_name] getWidth] / $site_width}]
    set best {}
    set best_distance 1e9
    set reach_rows [expr {int($search_reach * $dbu / $row_height) + 1}]
    set centre_row [expr {int(($y * $dbu) / $row_height)}]
    set order [list $centre_row]
    for {set step 1} {$step <= $reach_rows} {incr step} {
        lappend order [expr {$centre_row - $step}] [expr {$centre_row + $step}]
    }
    foreach r $order {
        if {$r < 0 || $r >= [llength $rows] || ![dict exists $runs $r]} {
            continue
        }
        lassign [lindex $rows $r] row_y orient
        set flipped [expr {$orient eq "MX"}]
        set dy [expr {abs(($row_y + $row_height / 2) / double($dbu) - $y)}]
        if {$dy >= $best_distance} {
            continue
        }
        set wanted [expr {int(round($x * $dbu / $site_width - $width / 2.0))}]
        set index 0
        foreach run [dict get $runs $r] {
            lassign $run run_start run_end
            if {$run_end - $run_start < $width + 2} {
                incr index
                continue
            }

            # Try the places of the run outward from the nearest
            set first [expr {$run_start + 1}]
            set last [expr {$run_end - 1 - $width}]
            set nearest [expr {min(max($wanted, $first), $last)}]
            for {set step 0} {$step <= $last - $first} {incr step} {
                set starts [expr {$step ? [list [expr {$nearest - $step}] [expr {$nearest + $step}]] : $nearest}]
                foreach start $starts {
                    if {$start < $first || $start > $last} {
                        continue
                    }
                    set cell_x [expr {($start + $width / 2.0) * $site_width / double($dbu)}]
                    set distance [expr {abs($cell_x - $x) + $dy}]
                    if {$distance >= $best_distance} {
                        continue
                    }
                    set cell_left [expr {$start * $site_width / double($dbu)}]
                    set skip 0
                    foreach place $avoid {
                        lassign $place avoid_x avoid_y
                        if {abs($avoid_y - $row_y / double($dbu)) < 0.01 && abs($avoid_x - $cell_left) < 1.0} {
                            set skip 1
                        }
                    }
                    set left [expr {$start * $site_width}]
                    if {$skip || [near_grid $r $left [expr {$left + $width * $site_width}]] || \
                        ![pins_reachable $master_name $left $row_y $flipped]} {
                        continue
                    }
                    set best_distance $distance
                    set best [list $r $start $index]
                }
                if {[expr {abs(($nearest - $step + $width / 2.0) * $site_width / double($dbu) - $x)}] >= $best_distance && \
                    [expr {abs(($nearest + $step + $width / 2.0) * $site_width / double($dbu) - $x)}] >= $best_distance} {
                    break
                }
            }
            incr index
        }
    }
    if {![llength $best] || $best_distance > $search_reach} {
        return {}
    }

    # Split the run round the cell and its free sites
    lassign $best r start index
    set list [dict get $runs $r]
    lassign [lindex $list $index] run_start run_end
    set pieces {}
    if {$start - 1 > $run_start} {
        lappend pieces [list $run_start [expr {$start - 1}]]
    }
    if {$run_end > $start + $width + 1} {
        lappend pieces [list [expr {$start + $width + 1}] $run_end]
    }
    dict set runs $r [lreplace $list $index $index {*}$pieces]
    return [lrange $best 0 1]
}

# Index the fill cells by row, for the removal
set row_fillers [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match FILLER* $master_name]} {
        lassign [$inst getLocation] x y
        dict lappend row_fillers [dict get $row_index $y] $inst
    }
}

# Place the groups
set fill_count 0
set removed_fillers {}
set placed {}
set group 0
set spare_count 0
foreach site $sites {
    lassign $site site_x site_y
    incr group
    set prefix [format spare_g%02d $group]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    $tie_net setSigType SIGNAL
    foreach {kind master_name pins} $group_cells {
        set master [find_master $master_name]
        set slot [take_slot $site_x $site_y $master_name $excluded]
        if {![llength $slot]} {
            error "spares: no free slot within $search_reach um of group $group at ($site_x, $site_y) for $master_name"
        }
        lassign $slot r start
        lassign [lindex $rows $r] row_y orient
        set left [expr {$start * $site_width}]
        set right [expr {$left + [$master getWidth]}]

        # Remove the fill under the cell, and fill again what it does not cover
        set kept {}
        foreach filler [dict get $row_fillers $r] {
            lassign [$filler getLocation] fx fy
            set fend [expr {$fx + [[$filler getMaster] getWidth]}]
            if {$fend <= $left || $fx >= $right} {
                lappend kept $filler
                continue
            }
            set flavour [lindex [split [[$filler getMaster] getName] _] end]
            lappend removed_fillers [$filler getName]
            odb::dbInst_destroy $filler
            set piece_master [find_master FILLERxp5_ASAP7_75t_$flavour]
            for {set px $fx} {$px < $fend} {incr px $site_width} {
                if {$px >= $left && $px < $right} {
                    continue
                }
                incr fill_count
                set piece [odb::dbInst_create $block $piece_master ${prefix}_fill_$fill_count]
                $piece setOrient $orient
                $piece setLocation $px $row_y
                $piece setPlacementStatus FIRM
                lappend kept $piece
            }
        }
        dict set row_fillers $r $kept

        # Create the spare, tie its inputs and hold it
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} {
            [$inst findITerm L] connect $tie_net
        } else {
            incr spare_count
        }
        foreach pin $pins {
            [$inst findITerm $pin] connect $tie_net
        }
        $inst setDoNotTouch 1
        lappend placed [list $prefix $kind $master_name [$inst getName] [expr {$left / double($dbu)}] \
            [expr {$row_y / double($dbu)}] $site_x $site_y]
    }
}
global_connect
puts "spares: $group groups, $spare_count spare cells and $group tie cells placed, [llength $removed_fillers] fill cells\
    replaced, $fill_count fill pieces added beside them"

# Check the placement
check_placement -verbose

# Write the spare list, the replaced fill cells and the tie nets
set list_file [open $results_dir/spare_cells.tsv w]
puts $list_file "# group\tkind\tmaster\tinstance\tx_um\ty_um\tgroup_x_um\tgroup_y_um"
foreach entry $placed {
    lassign $entry prefix kind master_name name x y site_x site_y
    puts $list_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.2f\t%.2f" $prefix $kind $master_name $name $x $y $site_x $site_y]
}
close $list_file
set fill_file [open $results_dir/replaced_fillers.txt w]
puts $fill_file [join [lsort $removed_fillers] \n]
close $fill_file
set net_file [open $results_dir/route_nets.txt w]
for {set g 1} {$g <= $group} {incr g} {
    puts $net_file [format spare_g%02d_low $g]
}
close $net_file

write_db $results_dir/placed.odb
write_def $results_dir/placed.def
