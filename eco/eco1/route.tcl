# Functional ECO 1 routing and repair

# Read the grafted database
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. .. flow]
set results_dir $::env(ECO1_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
source $flow_dir/corners.tcl
read_db $results_dir/graft.odb
set ::clock_tree_built 1
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_layers.tcl
source $flow_dir/clock_report.tcl
source $eco_dir/../common.tcl
set block [ord::get_db_block]
set prefix eco1_

# Margins of repair on the flow's extraction, in ps and percent, as the release's ECO takes them
set hold_margin $::env(ECO1_HOLD_MARGIN)
set slew_margin 12

# Give the routed base's cells, by name with master and place
set base_cells [dict create]
set base_file [open $results_dir/base_cells.txt]
foreach line [split [read $base_file] \n] {
    if {[llength $line] == 4} {
        dict set base_cells [lindex $line 0] [lrange $line 1 end]
    }
}
close $base_file
puts "route: [dict size $base_cells] cells in the base database"

# Mark the grafted nets for an incremental route
# The router reroutes the nets whose pins change between its marks, so each grafted net is taken off its pin and
# put back, and its old wires are removed.
proc route_nets {names label} {
    global_route -start_incremental
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }
    puts "$label: $count nets marked for routing"
    return $count
}

set names {}
set nets_file [open $results_dir/graft_nets.txt]
foreach line [split [read $nets_file] \n] {
    if {$line ne ""} {
        lappend names $line
    }
}
close $nets_file

# Route the grafted nets
route_nets $names route
route_changes graft

# Time the routed graft, with the scan enable free, as the repair sees it
extract_for_timing $extraction_rules
unset_case_analysis [get_ports scan_en]
report_recovery_slack "route: after the graft, scan enable free"

# Hold every standing cell and net but those of the graft, so that repair works on the changed paths alone
set graft_nets [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set graft_nets $name 1
    }
}
set held 0
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $graft_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "route: $held standing cells and every net but the [dict size $graft_nets] of the graft held for repair"

# Note the cells before repair
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance, setup and hold on the graft between the marks of an incremental route
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_hold_to_margin $hold_margin 0
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Name the repair's cells with the ECO's prefix
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name]} {
        incr repaired
        if {![$inst rename ${prefix}repair_$repaired]} {
            error "route: $name could not be renamed ${prefix}repair_$repaired"
        }
    }
}
puts "route: repair added $repaired cells"

# Legalize only the new cells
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
global_connect

# Route the repaired nets and finish the layout
route_changes repair
finish_layout eco1
write_stage eco1

# Count what changed against the base
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts "route: resized $name from $master to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y]} {
        incr moved
        puts "route: moved $name"
    }
}
set removed 0
dict for {name cell} $base_cells {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $cell 0]]} {
        incr removed
    }
}
puts "route: against the base, $added cells added, $removed removed, $resized resized, $moved moved"

# Time the result on a fresh extraction, with the scan enable free and functional
extract_for_timing $extraction_rules
unset_case_analysis [get_ports scan_en]
report_recovery_slack "route: after repair, scan enable free"
set_case_analysis 0 [get_ports scan_en]
report_recovery_slack "route: after repair, functional"
report_clock_arrivals $reports_dir/eco1_clocks.rpt
set timing $reports_dir/eco1_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "route: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
