# Manufacturability rules report

# Set the rules' own figures
# A clock net above the leaf buffers may leave M6 and M7 only to reach its pins: a wire or via below M6 must lie within
# this distance of one of the net's pins.
set stub_reach_um 1.0
set console_limit 25

set stage [expr {[info exists ::env(RULES_STAGE)] ? $::env(RULES_STAGE) : "routed"}]
set report_path $::env(RULES_REPORT)
set report [open $report_path w]

# Print a line to the console and the report
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Stop with a failure that keeps the report from judging
proc refuse {text} {
    global report
    say "rules report: FAIL, $text"
    close $report
    exit 1
}

# Record one violation of a rule
proc violation {rule text} {
    global report console_limit count
    incr count($rule)
    puts $report "  $rule: $text"
    if {$count($rule) <= $console_limit} {
        puts "  $rule: $text"
    }
}

# Give a length in microns
proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

say "rules report: [file normalize $::env(RULES_DEF)], judged as a $stage database"
say "rules report: rule padding: every flop, clock gate and cell of five or more signal pins has one site free on"
say "  each side to its row neighbours (fill cells are no neighbours; taps, other cells and macros are)"
say "rules report: rule stripes: no wire, via, fill or pin shape of any net lies on a reserved M6 or M7 track, a"
say "  reserved track taking half a pitch on each side of its centre line (pattern of flow/stripes.tcl)"
say "rules report: rule clock layers: every clock net above the leaf buffers (a net of a clock tree that reaches no"
say "  register, clock gate or SRAM clock pin directly) is routed on M6 and M7, except wires and vias below M6 that lie"
say "  within $stub_reach_um um of one of the net's pins; nothing of it lies above M7"
set count(padding) 0
set count(stripes) 0
set count(clock) 0

# Read the views and the database
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[catch {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram7_64x256 fakeregfile_128x64} {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $::env(RULES_DEF)
} message]} {
    refuse "the database could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    refuse "the database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/../flow/stripes.tcl
foreach layer_name {M6 M7} {
    if {[$tech findLayer $layer_name] eq "NULL"} {
        refuse "the technology has no layer $layer_name"
    }
    if {![info exists stripe_reserved($layer_name)]} {
        refuse "flow/stripes.tcl gives no reserved tracks for $layer_name"
    }
}

# Classify the masters
# A flop or latch has a pin of clock use. A clock gate also gives a gated clock (GCLK). A repeater has one signal input
# and one signal output.
set padded_masters [dict create]
set gate_masters [dict create]
set repeater_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set inputs 0
        set outputs 0
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
            } else {
                incr inputs
            }
        }
        if {$clocked || $inputs + $outputs >= 5} {
            dict set padded_masters [$master getName] 1
        }
        if {$clocked && [$master findMTerm GCLK] ne "NULL"} {
            dict set gate_masters [$master getName] 1
        }
        if {!$clocked && $inputs == 1 && $outputs == 1} {
            dict set repeater_masters [$master getName] 1
        }
    }
}

# Check padding in every row
# Cells are sorted into rows by their bottom edge; macros join every row that they cover.
set rows [$block getRows]
if {[llength $rows] == 0} {
    refuse "the database has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
say "rules report: padding: site width [um $site_width] um, read from the rows' site [[[lindex $rows 0] getSite] getName]"
set row_cells [dict create]
set padded_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
                dict lappend row_cells [$row_box yMin] [list [$box xMin] [$box xMax] $inst 0]
            }
        }
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set needs [dict exists $padded_masters [$master getName]]
    if {$needs} {
        incr padded_count
    }
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst $needs]
}
if {$padded_count == 0} {
    refuse "no placed cell needs padding, so the padding rule judges nothing"
}
dict for {row_y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $cells $index] x1 x2 inst needs
        if {!$needs} {
            continue
        }
        set sides {}
        if {$index > 0} {
            set left_edge [lindex $cells [expr {$index - 1}] 1]
            set left_inst [lindex $cells [expr {$index - 1}] 2]
            for {set other [expr {$index - 2}]} {$other >= 0 && $other >= $index - 4} {incr other -1} {
                if {[lindex $cells $other 1] > $left_edge} {
                    set left_edge [lindex $cells $other 1]
                    set left_inst [lindex $cells $other 2]
                }
            }
            if {$x1 - $left_edge < $site_width} {
                lappend sides "left gap [um [expr {$x1 - $left_edge}]] um to [$left_inst getName]"
            }
        }
        if {$index < $last} {
            lassign [lindex $cells [expr {$index + 1}]] right_x1 right_x2 right_inst
            if {$right_x1 - $x2 < $site_width} {
                lappend sides "right gap [um [expr {$right_x1 - $x2}]] um to [$right_inst getName]"
            }
        }
        if {[llength $sides]} {
            violation padding "[$inst getName] ([[$inst getMaster] getName]) at ([um $x1], [um $row_y]): [join $sides {, }]"
        }
    }
}
say "rules report: padding: $count(padding) violations among $padded_count cells that need padding"

# Give the reserved bands of M6 and M7 across the direction of their tracks
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set pitch [expr {round($track_pitch($layer_name) * $dbu)}]
    lassign $stripe_reserved($layer_name) first last
    set band_low($layer_name) [expr {round($track_offset($layer_name) * $dbu) + $first * $pitch - $pitch / 2}]
    set band_high($layer_name) [expr {round($track_offset($layer_name) * $dbu) + $last * $pitch + $pitch / 2}]
    set band_period($layer_name) [expr {$stripe_period($layer_name) * $pitch}]
    set across_y($layer_name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    say "rules report: stripes: $layer_name [string tolower [$layer getDirection]], tracks $first to $last of every\
        $stripe_period($layer_name) reserved, bands of [um [expr {$band_high($layer_name) - $band_low($layer_name)}]] um\
        every [um $band_period($layer_name)] um"
}

# Judge one shape against the reserved bands
proc check_stripes {kind owner layer_name x1 y1 x2 y2} {
    global band_low band_high band_period across_y stripe_shapes
    if {$layer_name ni {M6 M7}} {
        return
    }
    incr stripe_shapes
    if {$across_y($layer_name)} {
        set low $y1
        set high $y2
    } else {
        set low $x1
        set high $x2
    }
    set period $band_period($layer_name)
    set first [expr {int(floor(double($low - $band_high($layer_name)) / $period))}]
    set last [expr {int(ceil(double($high - $band_low($layer_name)) / $period))}]
    for {set k $first} {$k <= $last} {incr k} {
        if {$low < $band_high($layer_name) + $k * $period && $high > $band_low($layer_name) + $k * $period} {
            violation stripes "$kind of $owner on $layer_name at ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
            return
        }
    }
}

# Give the boxes of a via placed at a point, with their layers
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        lappend boxes [list [$layer getName] [$layer getType] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Read the patches of the routing from the DEF's NETS section, in their order, by net
# The database gives a patch's place and layer but not its size in this shell, so the sizes come from the text.
proc read_patches {def_path} {
    set patches [dict create]
    set file [open $def_path]
    set inside 0
    set net ""
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [regexp {^NETS } $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net $name
        }
        if {[string first RECT $line] >= 0} {
            foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
                dict lappend patches $net [list $x1 $y1 $x2 $y2]
            }
        }
    }
    close $file
    return $patches
}

# Give the metal shapes of a net's routing, each as layer, kind and box
# Segments are drawn at the layer's width (or the rule's), extended by half the width at both ends.
proc wire_shapes {wire} {
    global patches
    set shapes {}
    set net_name [[$wire getNet] getName]
    set patch_index 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} {
            break
        }
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set previous {}
            }
            4 - 5 {
                set point [$decoder getPoint]
                if {[llength $previous] && $layer ne ""} {
                    lassign $previous px py
                    lassign $point x y
                    set half [expr {$width / 2}]
                    lappend shapes [list [$layer getName] wire [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
                        [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]
                }
                set previous [lrange $point 0 1]
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {[llength $previous]} {
                    lassign $previous x y
                    foreach box [via_boxes $via $x $y] {
                        lassign $box box_layer type x1 y1 x2 y2
                        if {$type eq "ROUTING"} {
                            lappend shapes [list $box_layer via $x1 $y1 $x2 $y2]
                        }
                    }
                }
                set top [$via getTopLayer]
                set bottom [$via getBottomLayer]
                set layer [expr {$layer ne "" && [$layer getName] eq [$top getName] ? $bottom : $top}]
                set width [$layer getWidth]
            }
            8 {
                if {![dict exists $patches $net_name] || $patch_index >= [llength [dict get $patches $net_name]]} {
                    refuse "the size of a patch of $net_name is not in the DEF's NETS section"
                }
                lassign [lindex [dict get $patches $net_name] $patch_index] dx1 dy1 dx2 dy2
                incr patch_index
                lassign $previous x y
                lappend shapes [list [$layer getName] patch [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
                    [expr {$y + $dy2}]]
            }
            11 {
                set rule [$decoder getRule]
                if {$rule ne "NULL" && $rule ne ""} {
                    set width [$rule getWidth]
                }
            }
        }
    }
    return $shapes
}

# Check every shape of M6 and M7 against the stripes
set patches [read_patches $::env(RULES_DEF)]
set stripe_shapes 0
set routed_nets 0
set net_shapes [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                foreach box [via_boxes $via $x $y] {
                    lassign $box layer_name type x1 y1 x2 y2
                    check_stripes "special via" $name $layer_name $x1 $y1 $x2 $y2
                }
            } else {
                check_stripes "special wire" $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] \
                    [$sbox yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        incr routed_nets
        set shapes [wire_shapes $wire]
        dict set net_shapes $name $shapes
        foreach shape $shapes {
            lassign $shape layer_name kind x1 y1 x2 y2
            check_stripes $kind $name $layer_name $x1 $y1 $x2 $y2
        }
    }
}
foreach fill [$block getFills] {
    set layer_name [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    check_stripes fill metal $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            check_stripes pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
say "rules report: stripes: $count(stripes) violations among $stripe_shapes shapes of M6 and M7 ($routed_nets nets routed)"
if {$stripe_shapes == 0} {
    refuse "the database has no shape on M6 or M7, so the stripes rule judges nothing"
}
if {$stage eq "routed" && $routed_nets == 0} {
    refuse "the database has no routed net, so it is no routed database"
}

# Trace the clock trees from the ports through repeaters and clock gates
# A net is a leaf when it reaches a pin of clock use or a macro directly; the rest of a tree are the nets above the
# leaf buffers.
set clock_nets [dict create]
set leaf_nets [dict create]
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set visited [dict create]
    set queue [list [$bterm getNet]]
    set reaches_clock_pin 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock]} {
                dict set leaf_nets [$net getName] 1
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set reaches_clock_pin 1
                }
                if {[dict exists $gate_masters $master_name]} {
                    set output [[$inst findITerm GCLK] getNet]
                    if {$output ne "NULL"} {
                        lappend queue $output
                    }
                }
            } elseif {[dict exists $repeater_masters $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                dict set leaf_nets [$net getName] 1
            }
        }
    }
    if {$reaches_clock_pin} {
        lappend clock_ports [$bterm getName]
        dict for {name net} $visited {
            dict set clock_nets $name $net
        }
    }
}
set trunk_nets {}
dict for {name net} $clock_nets {
    if {![dict exists $leaf_nets $name]} {
        lappend trunk_nets $net
    }
}
say "rules report: clock layers: clock ports [join $clock_ports {, }], [dict size $clock_nets] clock nets,\
    [llength $trunk_nets] above the leaf buffers"
if {[llength $clock_ports] == 0} {
    refuse "no input port reaches a clock pin"
}

# Check the layers of the nets above the leaf buffers
set allowed {M6 M7}
set reach [expr {round($stub_reach_um * $dbu)}]
set lower_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [[$tech findLayer M6] getRoutingLevel]} {
        lappend lower_layers [$layer getName]
    }
}
if {$stage ne "routed"} {
    say "rules report: clock layers: not judged, since the nets of a $stage database are not routed"
} else {
    if {[llength $trunk_nets] == 0} {
        refuse "no clock net lies above the leaf buffers, so the clock layer rule judges nothing"
    }
    foreach net $trunk_nets {
        set name [$net getName]
        if {![dict exists $net_shapes $name]} {
            violation clock "$name is not routed"
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getBBox]
        }
        foreach shape [dict get $net_shapes $name] {
            lassign $shape layer_name kind x1 y1 x2 y2
            if {$layer_name in $allowed} {
                continue
            }
            # Measure how far the shape reaches beyond the nearest pin
            set distance ""
            foreach pin $pins {
                set beyond [expr {max(0, [$pin xMin] - $x1, $x2 - [$pin xMax], [$pin yMin] - $y1, $y2 - [$pin yMax])}]
                if {$distance eq "" || $beyond < $distance} {
                    set distance $beyond
                }
            }
            if {$layer_name ni $lower_layers || $distance eq "" || $distance > $reach} {
                set where [expr {$distance eq "" ? "" : ", [um $distance] um beyond its nearest pin"}]
                violation clock "$kind of $name on $layer_name at ([um $x1], [um $y1]) to ([um $x2], [um $y2])$where"
            }
        }
    }
    say "rules report: clock layers: $count(clock) violations on [llength $trunk_nets] nets above the leaf buffers"
}

# Give the verdict
set total [expr {$count(padding) + $count(stripes) + $count(clock)}]
foreach rule {padding stripes clock} {
    if {$count($rule) > $console_limit} {
        puts "rules report: $rule: [expr {$count($rule) - $console_limit}] more violations in $report_path"
    }
}
say "rules report: padding $count(padding), stripes $count(stripes), clock layers $count(clock), total $total violations"
if {$total} {
    say "rules report: FAIL"
    close $report
    exit 1
}
say "rules report: PASS[expr {$stage eq "routed" ? "" : " for what a $stage database shows"}]"
close $report
