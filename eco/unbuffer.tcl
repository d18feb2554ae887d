# Recovery ECO hold buffer removal

# Read the swapped database
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
set results_dir $::env(RECOVERY_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
source $flow_dir/corners.tcl
read_db $results_dir/vt.odb
set ::clock_tree_built 1
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_layers.tcl
source $eco_dir/common.tcl

# Find the hold buffers
# Every buffer that hold repair added is named hold*. Hold cells that repair made out of port buffers or setup repair
# buffers keep their own names and stay, since those buffers serve the ports and the slews.
set block [ord::get_db_block]
set hold_buffers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+[a-z0-9]*)_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName]]} {
        error "unbuffer: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
    }
    dict set hold_buffers [$inst getName] $inst
}
if {![dict size $hold_buffers]} {
    error "unbuffer: no hold buffer found"
}

# Give the loads that a hold buffer finally serves, through any hold buffers behind it
proc final_loads {inst} {
    set name [$inst getName]
    if {[dict exists $::final_loads $name]} {
        return [dict get $::final_loads $name]
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[dict exists $::hold_buffers [[$load getInst] getName]]} {
                lappend loads {*}[final_loads [$load getInst]]
            } else {
                lappend loads [list pin [$load getId]]
                dict set ::load_iterms [$load getId] $load
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
    }
    set loads [lsort -unique $loads]
    dict set ::final_loads $name $loads
    return $loads
}

# Give the hold buffers on a path with their cell delays
proc hold_delays {path} {
    set delays {}
    set entered ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![dict exists $::hold_buffers [get_full_name $cell]]} {
            set entered ""
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set entered [get_property $point arrival]
        } elseif {$entered ne ""} {
            lappend delays [get_full_name $cell] [expr {[get_property $point arrival] - $entered}]
            set entered ""
        }
    }
    return $delays
}

# Choose the hold buffers that the swapped flops still need
# Each load is timed on its worst hold path at FF with the scan enable free, as hold repair sees it. The load keeps
# the buffers of largest delay on that path until its slack without the others reaches the margin. The estimate keeps
# the wires as routed, and the next stage puts a buffer back wherever a load fails once the nets are joined. A load
# on no timed path keeps its buffers.
extract_for_timing $extraction_rules
unset_case_analysis [get_ports scan_en]
report_recovery_slack "unbuffer: swapped, hold buffers in"
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set final_loads [dict create]
set load_iterms [dict create]
set served [dict create]
dict for {name inst} $hold_buffers {
    foreach load [final_loads $inst] {
        dict lappend served $load $name
    }
}
set needed [dict create]
set untimed 0
foreach load [dict keys $served] {
    lassign $load kind key
    if {$kind eq "port"} {
        set paths [find_timing_paths -path_delay min -scene fast -to [get_ports $key] -group_path_count 1 -endpoint_path_count 1]
    } else {
        set iterm [dict get $load_iterms $key]
        set master [[$iterm getInst] getMaster]
        set how [expr {[$master isBlock] || [$master isSequential] ? "-to" : "-through"}]
        set paths [find_timing_paths -path_delay min -scene fast $how [sta::db_to_sta_pin $iterm] -group_path_count 1 \
            -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        incr untimed
        foreach name [dict get $served $load] {
            dict set needed $name 1
        }
        continue
    }
    set path [lindex $paths 0]
    set delays [hold_delays $path]
    set padding 0.0
    foreach {name delay} $delays {
        set padding [expr {$padding + $delay}]
    }
    set short [expr {$padding - ([get_property $path slack] - $hold_margin)}]
    foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $delays] {
        if {$short <= 0.0} {
            break
        }
        dict set needed $name 1
        set short [expr {$short - $delay}]
    }
}
set removed {}
set area 0.0
dict for {name inst} $hold_buffers {
    if {![dict exists $needed $name]} {
        lappend removed $name
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
puts "unbuffer: [dict size $hold_buffers] hold buffers serve [dict size $served] loads, $untimed of them on no timed path,\
    whose buffers stay"
puts "unbuffer: [dict size $needed] hold buffers needed at ${hold_margin} ps, [llength $removed] to remove ([format %.1f $area] um2)"
set_case_analysis 0 [get_ports scan_en]

# Take the buffers out and join their nets
# The removal takes the detailed wires off every net that it changes, so the router takes each joined net anew.
# remove_buffers with no names takes out every buffer, the clock tree too, so an empty choice stops the stage.
if {![llength $removed]} {
    error "unbuffer: no hold buffer to remove"
}
remove_fillers
global_route -start_incremental
remove_buffers $removed
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
foreach name $removed {
    if {[$block findInst $name] ne "NULL"} {
        error "unbuffer: $name is still in the design"
    }
}
puts "unbuffer: buffers removed, $unrouted nets to route"

# Route the joined nets
route_changes unbuffer
finish_layout unbuffer
write_stage unbuffer

# Time the joined nets on a fresh extraction
# The scan enable is freed, as for hold repair, so that the scan paths are timed too.
extract_for_timing $extraction_rules
report_recovery_slack "unbuffer: functional, hold buffers out"
unset_case_analysis [get_ports scan_en]
report_recovery_slack "unbuffer: scan enable free, hold buffers out"
set failing [llength [find_timing_paths -path_delay min -scene fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts "unbuffer: $failing endpoints under 0 ps of hold at FF with the scan enable free"
