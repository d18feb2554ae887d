# Broken databases for the rules report

# Read the views and the database
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(BREAK_DEF)
source [file dirname [info script]]/../../flow/stripes.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(BREAK_MODE)

# Give the centre line of an M6 track, reserved or free, in the stripe period that holds a height
proc m6_track {near_y reserved} {
    global track_offset track_pitch stripe_period stripe_reserved dbu
    set pitch [expr {round($track_pitch(M6) * $dbu)}]
    set period [expr {$stripe_period(M6) * $pitch}]
    lassign $stripe_reserved(M6) first last
    set index [expr {$reserved ? ($first + $last) / 2 : $first / 2}]
    return [expr {($near_y / $period) * $period + round($track_offset(M6) * $dbu) + $index * $pitch}]
}

# Give the centre line of a free M7 track near a point
proc m7_free_track {near_x} {
    global track_offset track_pitch stripe_period stripe_reserved dbu
    set pitch [expr {round($track_pitch(M7) * $dbu)}]
    set period [expr {$stripe_period(M7) * $pitch}]
    return [expr {($near_x / $period) * $period + round($track_offset(M7) * $dbu)}]
}

# Draw one straight wire on a layer
proc draw_wire {wire layer_name x1 y1 x2 y2} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

switch -- $mode {
    stripes {
        # Shift the grid's M6 and M7 via stacks by half the M6 stripe period, onto the reserved bands
        set shift [expr {round($stripe_period(M6) * $track_pitch(M6) * $dbu / 2)}]
        set moved 0
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} {
                        continue
                    }
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    set layers {}
                    foreach box [$via getBoxes] {
                        lappend layers [[$box getTechLayer] getName]
                    }
                    if {"M6" ni $layers && "M7" ni $layers} {
                        continue
                    }
                    lassign [$sbox getViaXY] x y
                    set type [$sbox getWireShapeType]
                    odb::dbSBox_destroy $sbox
                    odb::dbSBox_create $swire $via $x [expr {$y + $shift}] $type
                    incr moved
                }
            }
        }
        puts "rules break: $moved via stacks of the grid moved [expr {$shift / double($dbu)}] um north"
    }
    padding {
        # Push cells that need padding against their right neighbour
        set padded {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} {
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "CLOCK"} {
                    lappend padded $inst
                    break
                }
            }
        }
        set row_cells [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
                set box [$inst getBBox]
                dict lappend row_cells [$box yMin] [list [$box xMin] $inst]
            }
        }
        set pushed 0
        foreach inst $padded {
            if {$pushed >= 25} {
                break
            }
            set box [$inst getBBox]
            set right ""
            foreach cell [dict get $row_cells [$box yMin]] {
                lassign $cell x other
                if {$x >= [$box xMax] && ($right eq "" || $x < $right)} {
                    set right $x
                }
            }
            if {$right eq "" || $right == [$box xMax]} {
                continue
            }
            set gap [expr {$right - [$box xMax]}]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $gap}] $y
            puts "rules break: [$inst getName] pushed [expr {$gap / double($dbu)}] um east against its neighbour"
            incr pushed
        }
    }
    clock_bad -
    clock_good {
        # Put a buffer behind core_clk, so that the port's net lies above the leaf buffers, and route that net
        set port [$block findBTerm core_clk]
        set trunk [$port getNet]
        set leaf [odb::dbNet_create $block core_clk_leaf]
        foreach iterm [$trunk getITerms] {
            $iterm connect $leaf
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] core_clk_root]
        [$buffer findITerm A] connect $trunk
        [$buffer findITerm Y] connect $leaf
        set pin [$port getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set buffer_x [expr {[$pin xMax] + round(20 * $dbu)}]
        # Keep the buffer off the row grid, so that it is no row neighbour of a padded cell
        set row_box [[lindex [$block getRows] 0] getBBox]
        set buffer_y [expr {$pin_y + (($pin_y - [$row_box yMin]) % [$row_box dy] == 0 ? 1 : 0)}]
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        set input [[$buffer findITerm A] getBBox]
        set wire [odb::dbWire_create $trunk]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        if {$mode eq "clock_good"} {
            # Leave the pin on M4 for at most 0.5 um, cross on free M6 and M7 tracks, and drop to the buffer's pin
            set free_y [m6_track $pin_y 0]
            set column [m7_free_track [expr {[$input xMin] - round(2 * $dbu)}]]
            $encoder newPath [$tech findLayer M4] ROUTED
            $encoder addPoint $pin_x $pin_y
            $encoder addPoint [expr {$pin_x + round(0.5 * $dbu)}] $pin_y
            $encoder newPath [$tech findLayer M6] ROUTED
            $encoder addPoint [expr {$pin_x + round(0.5 * $dbu)}] $free_y
            $encoder addPoint $column $free_y
            $encoder newPath [$tech findLayer M7] ROUTED
            $encoder addPoint $column $free_y
            $encoder addPoint $column [$input yMin]
            $encoder newPath [$tech findLayer M3] ROUTED
            $encoder addPoint [expr {[$input xMin] - round(0.5 * $dbu)}] [$input yMin]
            $encoder addPoint [$input xMin] [$input yMin]
        } else {
            # Run the net on M4 all the way, and cross a reserved M6 band
            set reserved_y [m6_track $pin_y 1]
            $encoder newPath [$tech findLayer M4] ROUTED
            $encoder addPoint $pin_x $pin_y
            $encoder addPoint [$input xMin] $pin_y
            $encoder newPath [$tech findLayer M6] ROUTED
            $encoder addPoint [expr {$pin_x + round(0.5 * $dbu)}] $reserved_y
            $encoder addPoint [expr {$pin_x + round(5 * $dbu)}] $reserved_y
        }
        $encoder end
        puts "rules break: core_clk drives the buffer core_clk_root, its net routed ([string map {clock_ {}} $mode] case)"
    }
    default {
        error "rules break: unknown mode $mode"
    }
}
write_def $::env(BREAK_OUT)
puts "rules break: wrote $::env(BREAK_OUT)"
