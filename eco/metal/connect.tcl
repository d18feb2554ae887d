# Metal-only ECO connection of spares

# Read the spare database and time it
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. .. flow]
set results_dir $::env(ECO_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
source $flow_dir/corners.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
source $eco_dir/../common.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_for_timing $extraction_rules

# Read the spare plan
set gates {}
set ends {}
set plan_file [open $::env(ECO_PLAN)]
foreach line [split [read $plan_file] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        spare {
            lappend gates [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
        }
        end {
            lappend ends [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]]
        }
        port {
            error "connect: the plan changes output port [lindex $fields 1], which this stage does not do"
        }
    }
}
close $plan_file

# Read the setup slack of the routed nets that the plan joins, before the change, in every mode (ECO_NET_SLACK)
set net_slack [dict create]
if {[info exists ::env(ECO_NET_SLACK)]} {
    foreach path $::env(ECO_NET_SLACK) {
        set slack_file [open $path]
        foreach line [split [read $slack_file] \n] {
            if {$line eq "" || [string match #* $line]} {
                continue
            }
            lassign [split $line \t] name slack
            set reference db:$name
            if {![dict exists $net_slack $reference] || $slack < [dict get $net_slack $reference]} {
                dict set net_slack $reference $slack
            }
        }
        close $slack_file
    }
}
puts "connect: [llength $gates] spare gates for [llength $ends] end points"

# Read the spares that an earlier round's route could not use, and the usable spares, by kind
set excluded [dict create]
if {[info exists ::env(ECO_EXCLUDE)] && [file exists $::env(ECO_EXCLUDE)]} {
    set exclude_file [open $::env(ECO_EXCLUDE)]
    foreach name [split [read $exclude_file] \n] {
        if {$name ne ""} {
            dict set excluded $name 1
        }
    }
    close $exclude_file
}
puts "connect: [dict size $excluded] spares left out after a rule marker of an earlier route"
set usable [dict create]
set map_file [open $::env(ECO_SPARE_MAP)]
foreach line [split [read $map_file] \n] {
    set fields [split $line \t]
    if {[llength $fields] < 10 || [string match #* $line] || [lindex $fields 1] eq "tie"} {
        continue
    }
    if {[lindex $fields 8] ne "tied" || [lindex $fields 9] ne "reached" || [dict exists $excluded [lindex $fields 3]]} {
        continue
    }
    regsub {_\d+$} [lindex $fields 1] {} kind
    dict lappend usable $kind [list [lindex $fields 3] [lindex $fields 4] [lindex $fields 5] [lindex $fields 0]]
}
close $map_file
dict for {kind list} $usable {
    puts "connect: [llength $list] usable $kind spares"
}

# Give a net of the plan, making a new one on first use
proc plan_net {reference} {
    lassign [split $reference :] kind name
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    set db_name [string map {[ \\[ ] \\]} $name]
    set net [$::block findNet $db_name]
    if {$kind eq "db"} {
        if {$net eq "NULL"} {
            error "connect: no net $name in the spare database"
        }
        return $net
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $db_name]
    }
    return $net
}

# Give the place of an instance's centre, in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc find_inst {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "connect: no instance $name in the spare database"
    }
    return $inst
}

# Find the slack of the changed end points before the change, and their clock against their registers'
# The budget of the new wire is that slack, less a margin and the delay of the longest chain of spare gates, at the
# slow corner's delay of a spare's x1 drive into wire.
set end_slack 1e9
foreach end $ends {
    lassign $end name pin reference
    set gate_pin [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
    set slack [get_property $gate_pin slack_max]
    set end_slack [expr {min($end_slack, $slack)}]
    set clock_pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
    foreach clock_name {core_clk fab_clk} {
        set arrival [clock_arrival $clock_pin $clock_name slow]
        if {$arrival ne ""} {
            break
        }
    }
    if {$arrival eq ""} {
        error "connect: $name/CLK has no arrival of core_clk or fab_clk"
    }
    puts [format "connect: %s/%s slack %.1f ps at the slow corner, its clock at %.1f ps" $name $pin $slack $arrival]
}
set margin $::env(ECO_MARGIN_PS)
set wire_delay $::env(ECO_WIRE_PS_PER_UM)

# Give each gate's depth along the longest chain of spare gates, and the chain's delay
set depth [dict create]
set chain_delay 0.0
foreach gate $gates {
    lassign $gate id kind master pins
    set level 1
    foreach item $pins {
        lassign [split $item =] pin reference
        foreach other $gates {
            if {[string match "*Y=$reference" [lindex $other 3]] && [dict exists $depth [lindex $other 0]]} {
                set level [expr {max($level, [dict get $depth [lindex $other 0]] + 1)}]
            }
        }
    }
    dict set depth $id $level
}
set longest [tcl::mathfunc::max {*}[dict values $depth]]
set gate_delay $::env(ECO_GATE_PS)
set budget [expr {$end_slack - $margin - $longest * $gate_delay}]
set reach [expr {$budget / $wire_delay}]
puts [format "connect: %.1f ps of slack, less %.0f ps of margin and %d gates of %.0f ps, leaves %.1f ps, or %.1f um of new wire" \
    $end_slack $margin $longest $gate_delay $budget $reach]
if {$reach <= 0} {
    error "connect: the changed end points have no slack for new wire, so no spare is near enough"
}

# Choose for each gate the nearest usable spare of its kind to the pins that it joins
# A group limit above 0 caps the gates taken from one spare group, so that a large change spreads over several
# groups instead of filling the few nearest, whose pins and new wires would crowd the same tracks.
set group_limit [expr {[info exists ::env(ECO_GROUP_LIMIT)] ? $::env(ECO_GROUP_LIMIT) : 0}]
set group_used [dict create]
set chosen [dict create]
set taken [dict create]
set place_of [dict create]
set wire_to [dict create]
foreach gate $gates {
    lassign $gate id kind master pins
    set points {}
    set sources {}
    foreach item $pins {
        lassign [split $item =] pin reference
        if {$pin eq "Y"} {
            set output $reference
            continue
        }
        if {[string match db:* $reference]} {
            set driver {}
            foreach iterm [[plan_net $reference] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [centre [$iterm getInst]]
                }
            }
            if {![llength $driver]} {
                error "connect: net $reference has no driving cell"
            }
            lappend points $driver
            lappend sources [list $driver 0.0]
        } else {
            foreach other [dict keys $chosen] {
                if {[dict get $wire_to $other output] eq $reference} {
                    lappend points [dict get $place_of $other]
                    lappend sources [list [dict get $place_of $other] [dict get $wire_to $other length]]
                }
            }
        }
    }
    foreach end $ends {
        if {[lindex $end 2] eq $output} {
            lappend points [centre [find_inst [lindex $end 0]]]
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set anchor_x [expr {$sum_x / [llength $points]}]
    set anchor_y [expr {$sum_y / [llength $points]}]
    if {![dict exists $usable $kind]} {
        error "connect: no usable $kind spare"
    }
    set best {}
    set best_distance 1e9
    foreach spare [dict get $usable $kind] {
        lassign $spare name x y group
        if {[dict exists $taken $name]} {
            continue
        }
        if {$group_limit > 0 && [dict exists $group_used $group] && [dict get $group_used $group] >= $group_limit} {
            continue
        }
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $spare
        }
    }
    if {![llength $best]} {
        error "connect: every usable $kind spare is taken"
    }
    lassign $best name x y group
    dict set taken $name 1
    dict incr group_used $group
    dict set chosen $id $best
    dict set place_of $id [list $x $y]
    set length 0.0
    foreach source $sources {
        lassign $source point before
        set length [expr {max($length, $before + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    dict set wire_to $id [dict create output $output length $length]
    puts [format "connect: %s (%s) on %s of %s at (%.2f, %.2f), %.1f um from the centre of its pins" $id $kind $name \
        $group $x $y $best_distance]
}

# Check the longest new wire from a routed source to an end point against the reach
set longest_wire 0.0
dict for {id entry} $wire_to {
    foreach end $ends {
        if {[lindex $end 2] eq [dict get $entry output]} {
            lassign [centre [find_inst [lindex $end 0]]] x y
            lassign [dict get $place_of $id] spare_x spare_y
            set total [expr {[dict get $entry length] + abs($x - $spare_x) + abs($y - $spare_y)}]
            set longest_wire [expr {max($longest_wire, $total)}]
        }
    }
}
puts [format "connect: longest new wire from a routed source to an end point %.1f um, linear reach %.1f um" \
    $longest_wire $reach]
# The linear reach counts the whole slack against the new wire and gates, though the cells that the change bypasses
# give their delay back, so a longer wire only sends the choice to the timing below, on the new nets' estimated wire
if {$longest_wire > $reach} {
    puts "connect: the new wire exceeds the linear reach, so the end points' timing with the new nets' wire decides"
}

# Note the nets whose pins change: the new nets, the reused nets that gain a spare, the ends' old nets and the ties
set changed [dict create]
proc note_changed {net} {
    dict set ::changed [$net getName] $net
}

# Free the chosen spares' inputs from their ties and join them to the plan's nets
set used_file [open $results_dir/used_spares.tsv w]
puts $used_file "# gate\tkind\tspare\tgroup"
foreach gate $gates {
    lassign $gate id kind master pins
    lassign [dict get $chosen $id] name x y group
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "connect: spare $name is [[$inst getMaster] getName], not $master"
    }
    $inst setDoNotTouch 0
    foreach item $pins {
        lassign [split $item =] pin reference
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            note_changed [$iterm getNet]
            $iterm disconnect
        }
        set net [plan_net $reference]
        $iterm connect $net
        note_changed $net
    }
    $inst setDoNotTouch 1
    puts $used_file "$id\t$kind\t$name\t$group"
}
close $used_file

# Rewire the end points
foreach end $ends {
    lassign $end name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    note_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect [plan_net $reference]
}

# Move spare inputs of a routed net onto a new net driven by the usable spare buffer nearest a point
proc buffer_loads {net loads anchor_x anchor_y reason} {
    set best {}
    set best_distance 1e9
    foreach spare [dict get $::usable buf] {
        lassign $spare name x y group
        if {[dict exists $::taken $name]} {
            continue
        }
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $spare
        }
    }
    if {![llength $best]} {
        error "connect: every usable buf spare is taken"
    }
    lassign $best name x y group
    dict set ::taken $name 1
    dict set ::spare_insts $name 1
    dict set ::eco_buffers $name 1
    incr ::buffers
    set id $::env(ECO_NAME)_buffer_$::buffers
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        note_changed [$input getNet]
        $input disconnect
    }
    $input connect $net
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
        note_changed [$output getNet]
        $output disconnect
    }
    set new_net [odb::dbNet_create $::block ${id}_Y]
    $output connect $new_net
    foreach iterm $loads {
        set load [$iterm getInst]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $new_net
        $load setDoNotTouch 1
    }
    note_changed $net
    note_changed $new_net
    $inst setDoNotTouch 1
    puts $::used_file "$id\tbuf\t$name\t$group"
    puts [format "connect: %s on %s of %s at (%.2f, %.2f) takes %d spare inputs of net %s, %s" $id $name $group \
        $x $y [llength $loads] [$net getName] $reason]
}

# Give the spare inputs on a net, other than those of the buffers that this stage adds
proc spare_inputs {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $::spare_insts $name] && ![dict exists $::eco_buffers $name]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set spare_insts [dict create]
dict for {id spare} $chosen {
    dict set spare_insts [lindex $spare 0] 1
}
set buffers 0
set eco_buffers [dict create]
set used_file [open $results_dir/used_spares.tsv a]

# Keep the new wire off routed nets with little slack (ECO_ISOLATE_PS)
# A routed net whose slack at its driver was under this before the change feeds its new spare inputs through the usable
# spare buffer nearest its driver, so that the net gains one pin close by instead of wire to spares further off.
if {[info exists ::env(ECO_ISOLATE_PS)] && $::env(ECO_ISOLATE_PS) ne ""} {
    dict for {reference slack} $net_slack {
        if {$slack >= $::env(ECO_ISOLATE_PS)} {
            continue
        }
        set net [plan_net $reference]
        set loads [spare_inputs $net]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [centre [$iterm getInst]]
            }
        }
        if {![llength $loads] || ![llength $driver]} {
            continue
        }
        buffer_loads $net $loads {*}$driver [format "its slack %.1f ps before the change" $slack]
    }
}

# Split off the new loads of a net that the change drives over a slew limit (ECO_SPLIT_SLEW, in ps)
# A net that gains spare inputs far from its driver can run over Liberty's slew limit. Its spare inputs then move to a
# net of their own, driven by the usable spare buffer nearest the point halfway from the driver to their centre, and
# the check runs again, up to three rounds of buffers. The wire is estimated from the placement, which read routed
# nets up to 70 ps under their extracted slew, so the limit sits below Liberty's. Only changed nets with spare inputs
# are judged here; the timing of the routed database judges every net.
estimate_parasitics -placement
if {[info exists ::env(ECO_SPLIT_SLEW)] && $::env(ECO_SPLIT_SLEW) ne ""} {
    set_max_transition $::env(ECO_SPLIT_SLEW) [current_design]
    for {set round 1} {$round <= 4} {incr round} {
        set report $reports_dir/connect_slew_$round.rpt
        report_check_types -max_slew -violators > $report
        set file [open $report]
        set over [dict create]
        foreach line [split [read $file] \n] {
            if {[regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
                set net [[[find_inst $inst_name] findITerm $pin_name] getNet]
                if {[dict exists $changed [$net getName]] && [llength [spare_inputs $net]]} {
                    dict set over [$net getName] $net
                }
            }
        }
        close $file
        puts "connect: round $round of the slew check, [dict size $over] changed nets with spare inputs over the limit"
        if {![dict size $over] || $round == 4} {
            break
        }
        dict for {net_name net} $over {
            set loads [spare_inputs $net]
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $loads {
                lassign [centre [$iterm getInst]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set driver_x [expr {$sum_x / [llength $loads]}]
            set driver_y [expr {$sum_y / [llength $loads]}]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [centre [$iterm getInst]] driver_x driver_y
                }
            }
            buffer_loads $net $loads [expr {($sum_x / [llength $loads] + $driver_x) / 2.0}] \
                [expr {($sum_y / [llength $loads] + $driver_y) / 2.0}] "over the slew limit"
        }
        estimate_parasitics -placement
    }
}
close $used_file

# Time the end points with the new nets' wire estimated from the placement and every other net as extracted
# No usable spare is near enough if an end point keeps less setup slack at SS than the margin.
set worst_setup 1e9
set worst_hold 1e9
foreach end $ends {
    lassign $end name pin reference
    set gate_pin [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
    set setup [get_property $gate_pin slack_max]
    set hold [get_property $gate_pin slack_min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts [format "connect: %s/%s after the change, setup slack %.1f ps, hold slack %.1f ps, with estimated wire" \
        $name $pin $setup $hold]
}
if {$worst_setup < $margin} {
    error "connect: no usable spares near enough, an end point keeps [format %.1f $worst_setup] ps of setup slack, under the margin of $margin ps"
}
if {$worst_hold < 0} {
    error "connect: an end point misses hold by [format %.1f [expr {-$worst_hold}]] ps after the change"
}

# Write the changed nets and the layers that their old wires use
set layers [dict create]
set shape [odb::dbShape]
set nets_file [open $results_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    puts $nets_file $name
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::new_dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                dict set layers [$via getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    odb::delete_dbWireShapeItr $iterator
}
close $nets_file
puts "connect: [dict size $changed] nets change, their old wires on [lsort [dict keys $layers]]"

write_def $results_dir/connected.def
