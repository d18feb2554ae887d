# Functional ECO 1 graft

# Read the routed base database
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. .. flow]
set results_dir $::env(ECO1_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
source $flow_dir/corners.tcl
read_db $::env(ECO1_BASE_DB)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/rules.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1_

# Give the database name of a netlist name, whose brackets the database keeps escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "graft: no instance $name in the base database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "graft: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Give the net of a plan reference, making a new net on first use
proc plan_net {reference} {
    lassign [split $reference :] kind name
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    set net [$::block findNet [db_name $name]]
    if {$kind eq "db"} {
        if {$net eq "NULL"} {
            error "graft: no net $name in the base database"
        }
        return $net
    }
    if {$kind ne "new"} {
        error "graft: reference $reference is neither db: nor new:"
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
        dict set ::new_nets [$net getName] $net
    }
    return $net
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
}

# Note the cells, places and scan chains as they stand
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set chains {}
set chain_file [open $::env(ECO1_BASE_CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain } $line]} {
        lappend chains [list $line {}]
    } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
        lset chains end 1 [concat [lindex $chains end 1] [list $flop]]
    }
}
close $chain_file
puts "graft: [llength $chains] scan chains of [tcl::mathop::+ {*}[lmap chain $chains {llength [lindex $chain 1]}]] flops in $::env(ECO1_BASE_CHAINS)"

# Write the base's cells for the later counts
set cells_out [open $results_dir/base_cells.txt w]
dict for {name cell} $standing {
    puts $cells_out [list $name [lindex $cell 0] {*}[lindex $cell 1]]
}
close $cells_out

# Read the plan
set anchors [dict create]
set new_nets [dict create]
set touched_nets [dict create]
set new_insts {}
set plan_file [open $::env(ECO1_PLAN)]
set plan [split [read $plan_file] \n]
close $plan_file
set counts [dict create changed 0 gate 0 flop 0 cell 0 end 0 port 0 remove 0]
foreach line $plan {
    set fields [split $line \t]
    if {[llength $fields] && [dict exists $counts [lindex $fields 0]]} {
        dict incr counts [lindex $fields 0]
    }
}
puts "graft: plan $::env(ECO1_PLAN): [dict get $counts changed] changed end points, [dict get $counts flop] new registers,\
    [dict get $counts gate] new clock gates, [dict get $counts cell] new cells, [dict get $counts remove] cells to remove"

# Free the rows of fill
remove_fillers

# Add the new logic cells
foreach line $plan {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "cell"} {
        continue
    }
    lassign $fields - name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "graft: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    foreach connection [split $connections " "] {
        lassign [split $connection =] pin reference
        set reference [string range $connection [expr {[string length $pin] + 1}] end]
        attach [find_iterm $inst $pin] [plan_net $reference]
    }
}

# Add the new clock gates beside the registers that they clock, on the clock net of that register's neighbour
# Like every clock gate of the layout, a new one opens on the scan enable, which its neighbour's scan input shares.
set gate_anchors [dict create]
foreach line $plan {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "flop"} {
        continue
    }
    lassign $fields - name master_name data output clock neighbour
    if {[string match new:* $clock]} {
        dict set gate_anchors [string range $clock 4 end] $neighbour
    }
}
foreach line $plan {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "gate"} {
        continue
    }
    lassign $fields - name master_name enable scan_enable output clock
    set anchor [find_inst [dict get $gate_anchors [string range $output 4 end]]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lappend new_insts $inst
    attach [find_iterm $inst ENA] [plan_net $enable]
    if {$scan_enable ne "scan"} {
        error "graft: clock gate $name takes $scan_enable as its test enable, not the scan enable"
    }
    attach [find_iterm $inst SE] [[find_iterm $anchor SE] getNet]
    attach [find_iterm $inst GCLK] [plan_net $output]
    attach [find_iterm $inst CLK] [[find_iterm $anchor CLK] getNet]
    dict set anchors $name [$anchor getName]
    puts "graft: clock gate $name clocked beside [$anchor getName] from [[[find_iterm $anchor CLK] getNet] getName]"
}

# Add the new registers as scan flops of their neighbours' master and clock, each ahead of its neighbour in its chain
set chain_inserts 0
foreach line $plan {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "flop"} {
        continue
    }
    lassign $fields - name master_name data output clock neighbour_name
    set neighbour [find_inst $neighbour_name]
    set master [$neighbour getMaster]
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_insts $inst
    dict set anchors [$inst getName] [$neighbour getName]
    attach [find_iterm $inst D] [plan_net $data]
    attach [find_iterm $inst QN] [plan_net $output]
    if {[string match new:* $clock]} {
        attach [find_iterm $inst CLK] [plan_net $clock]
    } else {
        attach [find_iterm $inst CLK] [[find_iterm $neighbour CLK] getNet]
    }
    attach [find_iterm $inst SE] [[find_iterm $neighbour SE] getNet]
    set neighbour_si [find_iterm $neighbour SI]
    attach [find_iterm $inst SI] [$neighbour_si getNet]
    attach $neighbour_si [plan_net $output]
    set found 0
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set flops [lindex $chains $index 1]
        set position [lsearch -exact $flops [$neighbour getName]]
        if {$position >= 0} {
            lset chains $index 1 [linsert $flops $position [$inst getName]]
            set found 1
            incr chain_inserts
            break
        }
    }
    if {!$found} {
        error "graft: neighbour [$neighbour getName] of $name is in no scan chain"
    }
}
puts "graft: $chain_inserts new registers stitched into their neighbours' chains"

# Move the changed end points to the new logic
foreach line $plan {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        end {
            lassign $fields - name pin reference
            set iterm [find_iterm [find_inst $name] $pin]
            dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
            attach $iterm [plan_net $reference]
        }
        port {
            lassign $fields - name reference
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm [db_name $name]]
            }
            if {$bterm eq "NULL"} {
                error "graft: no port $name"
            }
            set driver [[$bterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                error "graft: port $name has no output buffer to take the new logic"
            }
            set iterm [find_iterm [$driver getInst] A]
            dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
            attach $iterm [plan_net $reference]
        }
    }
}

# Remove the cells that the change leaves without loads, and their nets once empty
set removed 0
foreach line $plan {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "remove"} {
        continue
    }
    set inst [find_inst [lindex $fields 1]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
set emptied 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "graft: $removed cells removed, $emptied nets left empty and removed"

# Check that every new net has a driver and a load
foreach net [dict values $new_nets] {
    if {[$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "graft: new net [$net getName] lacks a driver or a load"
    }
}

# Place each new cell at the mean of the cells that it connects, new ones by their latest places
# A new register or clock gate starts on its neighbour, which holds it beside its register's other bits.
set places [dict create]
foreach inst $new_insts {
    if {[dict exists $anchors [$inst getName]]} {
        dict set places [$inst getName] [[$block findInst [dict get $anchors [$inst getName]]] getLocation]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $places $other_name]} {
                    lassign [dict get $places $other_name] x y
                } elseif {[dict exists $standing $other_name]} {
                    lassign [$other_inst getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[dict exists $anchors [$inst getName]]} {
            lassign [[$block findInst [dict get $anchors [$inst getName]]] getLocation] x y
            lappend xs $x $x $x
            lappend ys $y $y $y
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
                [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]]
        }
    }
}
set core [$block getCoreArea]
foreach inst $new_insts {
    if {![dict exists $places [$inst getName]]} {
        error "graft: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $places [$inst getName]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, with every standing cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [lindex [dict get $standing [$inst getName]] 1]} {
        incr moved
    }
}
set worst 0.0
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set worst [expr {max($worst, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts "graft: [llength $new_insts] new cells placed, farthest [format %.1f $worst] um from its aim, $moved standing cells moved"
global_connect

# Write the scan chains with the new registers
set chain_out [open $results_dir/scan_chains.txt w]
puts $chain_out "# chain clock scan_in scan_out flops; each flop passes QN to the next SI, so the chain inverts per flop"
foreach chain $chains {
    lassign $chain head flops
    puts $chain_out [regsub {\d+$} $head [llength $flops]]
    foreach flop $flops {
        puts $chain_out "  $flop"
    }
}
close $chain_out
foreach chain $chains {
    lassign [lindex $chain 0] - number clock
    puts "graft: chain $number ($clock) [lindex [lindex $chain 0] end] flops before, [llength [lindex $chain 1]] after"
}

# Write the grafted database and the nets that routing must take again
set nets_out [open $results_dir/graft_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $nets_out $name
    }
}
close $nets_out
write_db $results_dir/graft.odb
puts "graft: [dict size $touched_nets] nets to route, database $results_dir/graft.odb"
