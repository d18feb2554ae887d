# Floorplan and scan check

# Count the failed checks
set faults 0

# Report one check
proc verdict {passed text} {
    global faults
    if {$passed} {
        puts "  ok    $text"
    } else {
        puts "  FAIL  $text"
        incr faults
    }
}

# Read the views, the placed design and the flow's settings
set flow_dir [file dirname [info script]]/../flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
source $flow_dir/liberty.tcl
source $flow_dir/stripes.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/rules.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed routed}} {
    puts "floorplan check: FAIL, unknown stage $stage (placed or routed)"
    exit 1
}
puts "floorplan check: $::env(CHECK_DEF), judged as a $stage database"

# Break a copy on request, to see the check fail
# The window macro of port 0's low half is turned to R0, ing_valid is moved to the north edge, and a VDD strap is drawn
# on M6 over the first reserved band, as a grid shifted onto the stripes would be.
if {[info exists ::env(CHECK_BREAK)]} {
    puts "floorplan check: breaking the design on purpose"
    set strap_y [expr {round(($track_offset(M6) + [lindex $stripe_reserved(M6) 0] * $track_pitch(M6)) * $dbu)}]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] [$core xMin] [expr {$strap_y - 100}] [$core xMax] \
        [expr {$strap_y + 100}] STRIPE
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *u_window_0*u_data_lo* [$inst getName]]} {
            $inst setPlacementStatus PLACED
            $inst setOrient R0
            $inst setPlacementStatus FIRM
        }
    }
    foreach pin [[$block findBTerm ing_valid] getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        $pin setPlacementStatus NONE
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 100}] 100040 [$die yMax]
        $pin setPlacementStatus PLACED
    }
}

# Check the utilization and the outline
set counted 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set counted [expr {$counted + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $counted / ([$core dx] * double([$core dy]))}]
# The clock tree and timing repair add cells after placement, so the starting utilization is judged on a placed
# database alone; a routed one keeps the outline, which the aspects below hold.
if {$stage eq "placed"} {
    verdict [expr {abs($utilization - 56.0) <= 1.0}] [format "utilization %.2f%% (56 +- 1, cells, taps and macros over the core)" $utilization]
} else {
    puts [format "  note  utilization %.2f%%, not judged: the starting 56%% +- 1 holds for the placed database" $utilization]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 1.6) <= 0.02}] [format "core aspect %.3f (1.6 +- 0.02, long edges north and south)" $aspect]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($die_aspect - 1.6) <= 0.02}] [format "die aspect %.3f (1.6 +- 0.02)" $die_aspect]

# Check the macros: legal, kept out of the rows, turned and placed as planned
set window [dict create]
set retry [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {u_window_([0-3])\W.*u_data_(lo|hi)} [$inst getName] -> port half]} {
        dict set window $port $half $inst
    } elseif {[regexp {u_list_pc([01])} [$inst getName] -> channel]} {
        dict set retry $channel $inst
    }
}
verdict [expr {[dict size $window] == 4 && [dict size $retry] == 2}] "8 window macros in 4 columns and 2 retry macros found"
verdict [expr {![catch {check_macros} message]}] "macros fixed, inside the core, on the manufacturing grid and M4 tracks, apart"
set keepout_x [expr {round(1.0 * $dbu)}]
set keepout_y [expr {round(0.5 * $dbu)}]
set intruders 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $macro_boxes {
        if {[$row_box xMin] < [$box xMax] + $keepout_x && [$row_box xMax] > [$box xMin] - $keepout_x &&
            [$row_box yMin] < [$box yMax] + $keepout_y && [$row_box yMax] > [$box yMin] - $keepout_y} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "keep-out of 1.0 um beside and 0.5 um above and below every macro free of rows ($intruders rows intrude)"
set turned 0
dict for {port halves} $window {
    dict for {half inst} $halves {
        if {[$inst getOrient] ne "MY"} {
            puts "        [$inst getName] is [$inst getOrient], not MY"
            incr turned
        }
    }
    set low [[dict get $halves lo] getBBox]
    set high [[dict get $halves hi] getBBox]
    if {[$high yMin] < [$low yMax] || [$high xMin] != [$low xMin]} {
        puts "        port $port: the high half does not stand on the low half"
        incr turned
    }
}
verdict [expr {$turned == 0}] "window macros MY (pins east into the channel), high half above low half"
set columns_in_order 1
for {set port 1} {$port < 4} {incr port} {
    if {[[dict get $window $port lo] getBBox] eq "" ||
        [[[dict get $window $port lo] getBBox] xMin] <= [[[dict get $window [expr {$port - 1}] lo] getBBox] xMin]} {
        set columns_in_order 0
    }
}
verdict $columns_in_order "window columns ordered west to east by port"
set west [dict get $retry 0]
set east [dict get $retry 1]
verdict [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [[$west getBBox] xMax] < [[$east getBBox] xMin]}] \
    "retry macros face each other (pc0 MY on the west, pc1 R0 on the east)"

# Check the padding of flops, clock gates and cells of five or more signal pins
# Fill cells are no neighbours, since a routed database fills the padding sites.
set padded [dict create]
foreach name $padded_masters {
    dict set padded $name 1
}
set rows_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows_cells [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [[$inst getMaster] getName]]]
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set crowded 0
dict for {y cells} $rows_cells {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells [expr {$index - 1}]] left_x1 left_x2 left_padded
        lassign [lindex $cells $index] right_x1 right_x2 right_padded
        if {($left_padded || $right_padded) && $right_x1 - $left_x2 < $site_width} {
            incr crowded
        }
    }
}
verdict [expr {$crowded == 0}] "a free site beside every flop, clock gate and cell of five or more signal pins ($crowded pairs abut)"

# Check the pin sides
set column_low [dict create]
set column_high [dict create]
for {set port 0} {$port < 4} {incr port} {
    dict set column_low $port [[[dict get $window $port lo] getBBox] xMin]
    dict set column_high $port [expr {$port < 3 ? [[[dict get $window [expr {$port + 1}] lo] getBBox] xMin] : [$die xMax]}]
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set misplaced [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge east
    }
    set good 1
    if {[regexp {^egr([0-3])_} $name -> port]} {
        set good [expr {$edge eq "north" && $x >= [dict get $column_low $port] && $x < [dict get $column_high $port]}]
        set interface "egr${port}_ north over column $port"
    } elseif {[string match req_* $name]} {
        set good [expr {$edge eq "north" && $x >= [dict get $column_low 1] && $x <= [dict get $column_high 2]}]
        set interface "req_ north between columns 1 and 2"
    } elseif {[string match ctl_wdata* $name]} {
        set good [expr {$edge eq "south" && $x < [dict get $column_high 0]}]
        set interface "ctl_wdata south, west part"
    } elseif {[regexp {^ctl_(cmd|ref)_} $name]} {
        set good [expr {$edge eq "south" && abs($x - $centre_x) < 0.1 * [$core dx]}]
        set interface "ctl_cmd_, ctl_ref_ and ctl_cmd_credit south, middle"
    } elseif {[string match ctl_rtn_* $name]} {
        set good [expr {$edge eq "south" && $x >= [dict get $column_low 0]}]
        set interface "ctl_rtn_ south, under the window columns"
    } elseif {[string match ing_* $name]} {
        set good [expr {$edge eq "west" && $y < $middle_y + 0.1 * [$core dy]}]
        set interface "ing_ west, lower part"
    } elseif {[string match ahb_* $name]} {
        set good [expr {$edge eq "west" && $y > $middle_y}]
        set interface "ahb_ west, upper part"
    } else {
        set good [expr {$edge eq "west"}]
        set interface "clocks, resets and scan west"
    }
    dict lappend misplaced $interface {}
    if {!$good} {
        dict lappend misplaced $interface $name
    }
}
dict for {interface names} $misplaced {
    set wrong [lsearch -all -inline -not -exact $names {}]
    verdict [expr {[llength $wrong] == 0}] "pins $interface[expr {[llength $wrong] ? " ([llength $wrong] wrong, such as [lindex $wrong 0])" : ""}]"
}

# Check the scan chains against the netlist
set chain_file [open $::env(CHECK_CHAINS)]
set chains {}
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> index clock scan_in scan_out length]} {
        lappend chains [list $index $clock $scan_in $scan_out {}]
    } elseif {[regexp {^  (\S+)} $line -> flop]} {
        lset chains end 4 [concat [lindex $chains end 4] [list $flop]]
    }
}
close $chain_file
set domain [dict create]
foreach chain $chains {
    foreach name [lindex $chain 4] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set domain $name [clock_source [$inst findITerm CLK]]
        }
    }
}
set clock_count [dict create]
set broken 0
set mixed 0
set sync_ends 0
set chained [dict create]
foreach chain $chains {
    lassign $chain index clock scan_in scan_out flops
    dict incr clock_count $clock
    set previous [list port $scan_in]
    foreach name $flops {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr broken
            continue
        }
        dict set chained $name 1
        if {[data_source [[$inst findITerm SI] getNet]] ne $previous} {
            incr broken
        }
        if {[dict get $domain $name] ne $clock} {
            incr mixed
        }
        set previous [list flop $name]
    }
    if {[data_source [[$block findBTerm $scan_out] getNet]] ne $previous} {
        incr broken
    }
    lassign [data_source [[[$block findInst [lindex $flops end]] findITerm D] getNet]] kind source
    if {($kind eq "port" && [string match *rst_n $source]) ||
        ($kind eq "flop" && [dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
        puts "        chain $index ends on [lindex $flops end], a first synchronizer stage"
        incr sync_ends
    }
}
# Count the scan flops, the unused spare flops left out
# A spare flop is a scan flop with its clock and inputs tied low, outside every chain until an ECO uses it, because
# restitching a chain round it would change standing flops' scan inputs (specification, Spare cells). Once its clock
# leaves the tie net, it counts like any other.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" && [string match spare_*_low [$clock_net getName]]} {
        incr spare_flops
        continue
    }
    incr scan_flops
}
verdict [expr {[dict size $clock_count] == 2 && [dict get $clock_count core_clk] == 16 && [dict get $clock_count fab_clk] == 1}] \
    "17 chains, 16 on core_clk and 1 on fab_clk ([llength $chains] listed)"
verdict [expr {$broken == 0}] "every chain joined from scan_in through SI and QN to scan_out ($broken breaks)"
verdict [expr {$mixed == 0}] "no chain mixes clock domains ($mixed flops on another clock)"
verdict [expr {$sync_ends == 0}] "no chain ends on a first synchronizer stage"
verdict [expr {[dict size $chained] == $scan_flops}] \
    "every scan flop in a chain ([dict size $chained] of $scan_flops, $spare_flops spare flops outside the chains)"

# Check the routing layers and the reserved stripes
set signal_top [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_layers "[[[ord::get_db_tech] findRoutingLayer [$block getMinLayerForClock]] getName]-[[[ord::get_db_tech] findRoutingLayer [$block getMaxLayerForClock]] getName]"
verdict [expr {[$block getMaxRoutingLayer] <= 7}] "signals routed up to $signal_top (M7 at most)"
verdict [expr {$clock_layers eq "M6-M7"}] "clock nets above the leaves on $clock_layers (M6-M7)"
set supply_layers [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
                dict set supply_layers [[$sbox getTechLayer] getName] 1
            }
        }
    }
}
set straps [lsort [dict keys $supply_layers]]
verdict [expr {"M8" in $straps && "M9" in $straps && "M6" ni $straps && "M7" ni $straps}] \
    "supply straps on [join $straps {, }]: mesh on M8 and M9, none on M6 and M7"
foreach layer {M6 M7} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions [expr {$layer eq "M6" ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [expr {round($track_pitch($layer) * $dbu)}]
    set origin [expr {round($track_offset($layer) * $dbu)}]
    lassign $stripe_reserved($layer) first last
    set on_reserved 0
    foreach position $positions {
        set index [expr {(($position - $origin) / $pitch) % $stripe_period($layer)}]
        if {$index >= $first && $index <= $last} {
            incr on_reserved
        }
    }
    set span [expr {$layer eq "M6" ? [$die dy] : [$die dx]}]
    set share [expr {100.0 * (1.0 - [llength $positions] * $pitch / double($span))}]
    verdict [expr {$on_reserved == 0 && abs($share - 25.0) < 1.0}] \
        [format "%s: %.1f%% of the tracks reserved in stripes, %d tracks on them" $layer $share $on_reserved]
}
verdict [expr {![catch {check_reserved_stripes} message]}] "no supply shape of M6 or M7 on a reserved track"

# Give the verdict
if {$faults} {
    puts "floorplan check: FAIL ($faults checks failed)"
    exit 1
}
puts "floorplan check: PASS"
