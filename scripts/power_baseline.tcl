# Power and timing baseline at one corner

# Check the inputs
foreach name {BASELINE_SESSION BASELINE_CORNER BASELINE_TASKS BASELINE_DEF BASELINE_SPEF BASELINE_SDC BASELINE_ACTIVITY BASELINE_DIR \
        FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power baseline: FAIL, $name is not set"
    }
}
set session $::env(BASELINE_SESSION)
set corner $::env(BASELINE_CORNER)
set tasks [split $::env(BASELINE_TASKS) ,]
if {$corner ni {SS FF TT}} {
    error "power baseline: FAIL, corner $corner is none of SS, FF and TT"
}
foreach task $tasks {
    if {$task ni {power paths holds swaps}} {
        error "power baseline: FAIL, task $task is none of power, paths, holds and swaps"
    }
}
if {"power" in $tasks && $corner eq "FF"} {
    error "power baseline: FAIL, power is taken at SS and TT only"
}
foreach name {BASELINE_DEF BASELINE_SPEF BASELINE_SDC BASELINE_ACTIVITY} {
    if {![file isfile $::env($name)]} {
        error "power baseline: FAIL, $::env($name) is missing"
    }
}
set out_dir $::env(BASELINE_DIR)
file mkdir $out_dir
set started [clock seconds]

# Print one progress line with the time since the start
proc progress {text} {
    puts "power baseline: $::session [expr {[clock seconds] - $::started}] s, $text"
    flush stdout
}

# Read the technology, cells and macros
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}

# Read this corner's cells of every flavour, the macros last
# The macros have one typical view, which serves every corner.
set library_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $library_dir/$macro.lib
}

# Read the routed layout, sign-off's parasitics and the functional constraints
read_def $::env(BASELINE_DEF)
read_spef $::env(BASELINE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BASELINE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "read $::env(BASELINE_DEF) with $::env(BASELINE_SPEF)"

# Write the worst slacks, for the check against sign-off's
set facts [open $out_dir/facts_$session.tsv w]
puts $facts "corner\t$corner"
puts $facts "worst_setup\t[format %.3f [worst_slack -max]]"
puts $facts "worst_hold\t[format %.3f [worst_slack -min]]"
progress "worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"

# Sort the repair cells by the name that their inserting step gave them
# The recovery ECO names its hold buffers recovery_hold_N and its slew buffers recovery_slew_N.
set repair_pattern {^(hold|rebuffer|split|load_slew|wire|max_cap|fanout|port_buffer|eco_port_buffer|recovery_hold_|recovery_slew_)[0-9]+$}
set repair_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp $repair_pattern [$inst getName] -> kind]} {
        set kind [string map {recovery_hold_ hold recovery_slew_ load_slew} $kind]
        dict set repair_cells [$inst getName] $kind
    }
}
progress "[dict size $repair_cells] repair cells"

# Tell whether an instance is a repair cell
proc is_repair {inst} {
    return [dict exists $::repair_cells [$inst getName]]
}

# Give the output net of a cell
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Give the input net of a buffer
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Give the driving pin of a net as "iterm OBJECT", "bterm OBJECT" or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Give the load pins that a repair cell finally serves, through repair cells only
# A load is "iterm ID" or "bterm NAME"; results are kept, since the chains share their tails.
set final_memo [dict create]
set load_iterms [dict create]
proc final_loads {inst} {
    set name [$inst getName]
    if {[dict exists $::final_memo $name]} {
        return [dict get $::final_memo $name]
    }
    set loads {}
    set net [output_net $inst]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_repair [$iterm getInst]]} {
                lappend loads {*}[final_loads [$iterm getInst]]
            } else {
                lappend loads [list iterm [$iterm getId]]
                dict set ::load_iterms [$iterm getId] $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list bterm [$bterm getName]]
            }
        }
    }
    set loads [lsort -unique $loads]
    dict set ::final_memo $name $loads
    return $loads
}

# Give where the chain of repair cells ahead of a net begins, as its kind ("input port", "flop", "SRAM" or "logic")
# and the name of the port or cell
proc chain_start {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq {}} {
            return {undriven {}}
        }
        lassign $driver type object
        if {$type eq "bterm"} {
            return [list "input port" [$object getName]]
        }
        set inst [$object getInst]
        if {![is_repair $inst]} {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                return [list SRAM [$inst getName]]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                return [list flop [$inst getName]]
            }
            return [list logic [$inst getName]]
        }
        set net [input_net $inst]
    }
    return {undriven {}}
}

# Give the worst path of one kind through or to a pin, or an empty list
proc worst_path {delay how pin} {
    set paths [find_timing_paths -path_delay $delay $how $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    return [lindex $paths 0]
}

# Give the cell delays on a path of the repair cells of some kinds, as a list of name and delay
proc repair_delays {path kinds} {
    set delays {}
    set entered ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set pin_name [get_full_name $pin]
        set cell_name [string range $pin_name 0 [string last / $pin_name]-1]
        if {![dict exists $::repair_cells $cell_name] || [dict get $::repair_cells $cell_name] ni $kinds} {
            set entered ""
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set entered [get_property $point arrival]
        } elseif {$entered ne ""} {
            lappend delays $cell_name [expr {[get_property $point arrival] - $entered}]
            set entered ""
        }
    }
    return $delays
}

# Give the class of a hold endpoint from its pin, the start of its worst path and where its chain begins
proc hold_class {pin start source} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    set from_port [expr {$source eq "input port" || ($start ne "" && [$start is_top_level_port])}]
    if {[string match fakeram* $ref]} {
        return "SRAM input, window macros"
    } elseif {[string match fakeregfile* $ref]} {
        return "SRAM input, retry macros"
    } elseif {[string match ICG* $ref]} {
        return "clock gate enable"
    }
    switch -- $pin_name {
        SI {
            return [expr {$from_port ? "scan input from scan_in" : "scan input from a flop"}]
        }
        SE {
            return "scan enable"
        }
        D {
            if {$start eq ""} {
                return "register without hold check"
            } elseif {$from_port} {
                return "port register"
            } elseif {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} {
                return "SRAM output to register"
            }
            return "register to register"
        }
    }
    return "register pin $pin_name"
}

# Read sign-off's activity of the workload and set it on every pin and input port that it names
# The names join hierarchy with dots and escape the brackets, so each is unescaped before it is matched.
proc read_activity {file_name} {
    set activity [dict create]
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> raw density duty]} {
            dict set activity [subst -nocommands -novariables $raw] [list $density $duty]
        }
    }
    close $file
    if {![dict size $activity]} {
        error "power baseline: FAIL, no activity in $file_name"
    }
    set pins [get_pins -hierarchical *]
    set annotated 0
    foreach pin $pins {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[dict exists $activity $name]} {
            sta::set_power_pin_activity $pin {*}[dict get $activity $name]
            incr annotated
        }
    }
    set ports [get_ports *]
    foreach port $ports {
        set name [string map {\\ {} / .} [get_full_name $port]]
        if {[dict exists $activity $name]} {
            sta::set_power_input_port_activity $port {*}[dict get $activity $name]
            incr annotated
        }
    }
    set total [expr {[llength $pins] + [llength $ports]}]
    progress "activity of [dict size $activity] names set on $annotated of $total pins and ports"
    if {$annotated < 0.95 * $total} {
        error "power baseline: FAIL, the activity covers only $annotated of $total pins and ports"
    }
    return [list $annotated $total]
}

# Give the design's internal, switching and leakage power in W
proc design_power {} {
    set sum {0.0 0.0 0.0}
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
        set sum [lmap total $sum value [list $internal $switching $leakage] {expr {$total + $value}}]
    }
    return $sum
}

# Give the cells of a list whose masters a step changes, each with its new master
# A flavour step gives the same cell in another flavour; the smallest step gives the BUFx2 or INVx1 of its flavour.
proc step_targets {insts step} {
    lassign [split $step :] kind from to
    set pairs {}
    foreach inst $insts {
        set master [get_property $inst ref_name]
        if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base flavour]} {
            continue
        }
        if {$kind eq "flavour"} {
            if {$flavour ne $from} {
                continue
            }
            set target ${base}_ASAP7_75t_$to
        } elseif {[string match BUFx* $base] && $base ne "BUFx2"} {
            set target BUFx2_ASAP7_75t_$flavour
        } elseif {[string match INVx* $base] && $base ne "INVx1"} {
            set target INVx1_ASAP7_75t_$flavour
        } else {
            continue
        }
        lappend pairs $inst $target
    }
    return $pairs
}

# Give each cell the master named, in the session only, and give the masters that they had
proc set_masters {pairs} {
    set undo {}
    foreach {inst target} $pairs {
        set library_cell [get_lib_cells -quiet */$target]
        if {![llength $library_cell]} {
            error "power baseline: FAIL, no library cell $target for [get_full_name $inst]"
        }
        lappend undo $inst [get_property $inst ref_name]
        replace_cell $inst [lindex $library_cell 0]
    }
    return $undo
}

# Write every instance's power at SS and TT, with its area
if {"power" in $tasks} {
    lassign [read_activity $::env(BASELINE_ACTIVITY)] annotated total
    puts $facts "annotated\t$annotated\t$total"
    set out [open $out_dir/instances_$corner.tsv w]
    puts $out "instance\tcell\tarea_um2\tinternal_w\tswitching_w\tleakage_w"
    set count 0
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
        puts $out "$name\t[$master getName]\t[format %.6f $area]\t$internal\t$switching\t$leakage"
        incr count
    }
    close $out
    progress "power of $count instances in $out_dir/instances_$corner.tsv"
}

# Time the worst path through each setup repair buffer at SS
# The driver's slack is the worst of all the paths through the pin that drives the buffer's input, which is where the
# buffer's load would go back to.
if {"paths" in $tasks} {
    set out [open $out_dir/rebuffers_$corner.tsv w]
    puts $out "instance\tcell\tslack_ps\tdriver_slack_ps\tdelay_ps\trebuffers_on_path\tloads\tchain_start\tstartpoint\tendpoint"
    set count 0
    dict for {name kind} $repair_cells {
        if {$kind ne "rebuffer"} {
            continue
        }
        set inst [$block findInst $name]
        set cell [get_cells $name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set driver_slack ""
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {[llength $driver]} {
            set driver_slack [get_property [lindex $driver 0] slack_max]
        } else {
            set driver_ports [get_ports -quiet -of_objects [get_nets -of_objects $input]]
            if {[llength $driver_ports]} {
                set driver_slack [get_property [lindex $driver_ports 0] slack_max]
            }
        }
        set loads [llength [final_loads $inst]]
        set start [lindex [chain_start [input_net $inst]] 1]
        set path [worst_path max -through $output]
        if {$path eq {}} {
            puts $out "$name\t[get_property $cell ref_name]\t\t$driver_slack\t\t\t$loads\t$start\t\t"
        } else {
            set delays [repair_delays $path rebuffer]
            set own ""
            if {[dict exists $delays $name]} {
                set own [format %.2f [dict get $delays $name]]
            }
            puts $out [join [list $name [get_property $cell ref_name] [format %.3f [get_property $path slack]] $driver_slack $own \
                [expr {[llength $delays] / 2}] $loads $start [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]] \t]
        }
        incr count
        if {$count % 1000 == 0} {
            progress "$count setup repair buffers timed"
        }
    }
    close $out
    progress "$count setup repair buffers in $out_dir/rebuffers_$corner.tsv"
}

# Estimate at FF how many hold buffers the routed parasitics still need, into one file
# Each load that a hold buffer finally serves is timed on its worst FF hold path with scan_en free, as the repair
# stages time it. The estimate takes the buffers' cell delays off that path and keeps the wires as they are; a load
# that still meets hold at the margin needs none of them, and one that doesn't keeps its largest delays first.
proc estimate_holds {file_name} {
    unset_case_analysis [get_ports scan_en]
    set out [open $file_name w]
    puts $out "load\tclass\tslack_ps\tpadding_ps\tbuffers\tbuffers_on_path\tkept_0ps\tkept_5ps"
    set count 0
    dict for {load buffers} $::served {
        lassign $load type key
        if {$type eq "bterm"} {
            set path [worst_path min -to [get_ports $key]]
            set class "output port"
            set name $key
        } else {
            set iterm [dict get $::load_iterms $key]
            set pin [dict get $::sta_pins $key]
            set name [get_full_name $pin]
            set master [[$iterm getInst] getMaster]
            set source [lindex [chain_start [$iterm getNet]] 0]
            if {[$master isBlock] || [$master isSequential]} {
                set path [worst_path min -to $pin]
                set end_pin $pin
            } else {
                set path [worst_path min -through $pin]
                set end_pin [expr {$path eq {} ? $pin : [get_property $path endpoint]}]
            }
            set start [expr {$path eq {} ? "" : [get_property $path startpoint]}]
            set class [hold_class $end_pin $start $source]
        }
        if {$path eq {}} {
            puts $out [join [list $name $class "" "" [join $buffers ,] "" "" ""] \t]
            continue
        }
        set slack [get_property $path slack]
        set delays [repair_delays $path hold]
        set padding 0.0
        foreach {buffer delay} $delays {
            set padding [expr {$padding + $delay}]
        }
        set kept {}
        foreach margin {0.0 5.0} {
            set short [expr {$padding - ($slack - $margin)}]
            set keep {}
            foreach {buffer delay} [lsort -stride 2 -index 1 -real -decreasing $delays] {
                if {$short <= 0.0} {
                    break
                }
                lappend keep $buffer
                set short [expr {$short - $delay}]
            }
            lappend kept [join $keep ,]
        }
        set on_path {}
        foreach {buffer delay} $delays {
            lappend on_path $buffer:[format %.2f $delay]
        }
        puts $out [join [concat [list $name $class [format %.3f $slack] [format %.3f $padding] [join $buffers ,] [join $on_path ,]] \
            $kept] \t]
        incr count
        if {$count % 2000 == 0} {
            progress "$count loads timed"
        }
    }
    close $out
    set_case_analysis 0 [get_ports scan_en]
    progress "$count of [dict size $::served] loads timed, in $file_name"
}

# Gather the loads that the hold buffers finally serve, with the timer's pin of each
if {"holds" in $tasks} {
    set holds {}
    dict for {name kind} $repair_cells {
        if {$kind eq "hold"} {
            lappend holds $name
        }
    }
    if {![llength $holds]} {
        error "power baseline: FAIL, no cell is named hold*, so there is nothing to estimate"
    }
    set served [dict create]
    foreach name $holds {
        foreach load [final_loads [$block findInst $name]] {
            dict lappend served $load $name
        }
    }
    set sta_pins [dict create]
    foreach pin [get_pins -hierarchical *] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
            dict set sta_pins [$iterm getId] $pin
        }
    }
    progress "[llength $holds] hold buffers serve [dict size $served] load pins"
    estimate_holds $out_dir/hold_loads_$corner.tsv
}

# Write one what-if step: its cells, worst slacks, slew and capacitance violations, the worst SRAM input slew and,
# with power, the power
# The timer holds no SRAM input to the views' 227 ps, which they give only as a default, so that slew is written apart.
proc swap_step {out step cells} {
    set power {"" "" ""}
    if {"power" in $::tasks} {
        set power [design_power]
    }
    set setup [format %.3f [worst_slack -max]]
    set hold [format %.3f [worst_slack -min]]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set sram_slew 0.0
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ fake*"] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $sram_slew} {
            set sram_slew $slew
        }
    }
    set sram_slew [format %.1f $sram_slew]
    puts $out [join [concat [list $step $cells $setup $hold $slews $loads $sram_slew] $power] \t]
    progress "$step, $cells cells, worst setup $setup ps, worst hold $hold ps, $slews slew and $loads capacitance violations,\
        SRAM inputs up to $sram_slew ps"
}

# Change the masters of one group of cells at a time, measure, and put them back
# Flops, SLVT logic, SLVT clock gates and clock buffers go to RVT, and the setup repair buffers outside the scan_en
# tree to their smallest size. Only the masters change, in the session; the wires and their parasitics stay as they
# are, so each figure is an estimate. With the flops in RVT the hold estimate is made again.
if {"swaps" in $tasks} {
    set groups [dict create flops {} gates {} clock_buffers {} logic {} rebuffers {}]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        set name [get_full_name $inst]
        if {[string match FILLER* $master] || [string match TAP* $master] || [string match DECAP* $master]} {
            continue
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            dict lappend groups flops $inst
        } elseif {[string match ICG* $master]} {
            dict lappend groups gates $inst
        } elseif {[string match clkbuf* $name]} {
            dict lappend groups clock_buffers $inst
        } else {
            dict lappend groups logic $inst
            if {[dict exists $repair_cells $name] && [dict get $repair_cells $name] eq "rebuffer" && ![string match HB* $master] &&
                    [lindex [chain_start [input_net [$block findInst $name]]] 1] ne "scan_en"} {
                dict lappend groups rebuffers $inst
            }
        }
    }
    set out [open $out_dir/swaps_$corner.tsv w]
    puts $out [join {step cells worst_setup_ps worst_hold_ps slew_violations capacitance_violations sram_slew_ps internal_w switching_w \
        leakage_w} \t]
    swap_step $out as_built 0
    foreach {step group rule} {
        flops_lvt_to_rvt flops flavour:L:R
        logic_slvt_to_rvt logic flavour:SL:R
        clock_gates_slvt_to_rvt gates flavour:SL:R
        clock_buffers_lvt_to_rvt clock_buffers flavour:L:R
        rebuffers_to_smallest rebuffers smallest
    } {
        set pairs [step_targets [dict get $groups $group] $rule]
        set undo [set_masters $pairs]
        swap_step $out $step [expr {[llength $pairs] / 2}]
        if {$step eq "flops_lvt_to_rvt" && "holds" in $tasks} {
            estimate_holds $out_dir/hold_loads_${corner}_rvt_flops.tsv
        }
        set_masters $undo
    }
    close $out
}
close $facts
progress "done"
