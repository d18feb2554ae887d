# Hold buffer breakdown

# Check the inputs
foreach name {HOLD_DB HOLD_DIR FUNC_SDC FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold buffers: FAIL, $name is not set"
    }
}
set database $::env(HOLD_DB)
set out_dir $::env(HOLD_DIR)
if {![file isfile $database]} {
    error "hold buffers: FAIL, database $database is missing"
}
file mkdir $out_dir
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# Read the database at both corners
source $flow_dir/corners.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold buffers: database $database"

# Sort the cells by the name that their inserting step gave them
# The port buffers of the clock tree and ECO stages count as repair cells too, so that a chain is traced back to its port.
set repair_pattern {^(hold|rebuffer|split|load_slew|wire|max_cap|fanout|port_buffer|eco_port_buffer)[0-9]*$}
set kinds {hold rebuffer split load_slew wire max_cap fanout port_buffer eco_port_buffer}
foreach kind $kinds {
    dict set kind_count $kind 0
    dict set kind_area $kind 0.0
}
set placed 0
set repair_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match FILLER* $master_name] || [string match TAPCELL* $master_name]} {
        continue
    }
    incr placed
    set name [$inst getName]
    if {[regexp $repair_pattern $name -> kind]} {
        dict set repair_cells $name $kind
        dict incr kind_count $kind
        dict set kind_area $kind [expr {[dict get $kind_area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set hold_total [dict get $kind_count hold]
puts "hold buffers: $placed placed cells without taps, fill and macros"
foreach kind $kinds {
    puts [format "hold buffers: %-16s %6d cells, %8.2f um2" $kind [dict get $kind_count $kind] [dict get $kind_area $kind]]
}
if {$hold_total == 0} {
    error "hold buffers: FAIL, no cell of $database is named hold*, so there is nothing to classify"
}

# Time both corners on parasitics of the routed wires
# HOLD_SPEF_DIR names a folder with SS.spef and FF.spef of this database; without it, the wires are extracted here.
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/clock_report.tcl
if {[info exists ::env(HOLD_SPEF_DIR)] && $::env(HOLD_SPEF_DIR) ne ""} {
    foreach {corner name} {slow SS fast FF} {
        set spef $::env(HOLD_SPEF_DIR)/$name.spef
        if {![file isfile $spef] || [file mtime $spef] < [file mtime $database]} {
            error "hold buffers: FAIL, $spef is missing or older than the database"
        }
        read_spef -corner $corner $spef
    }
    set parasitics "read from $::env(HOLD_SPEF_DIR)"
} else {
    source $::env(PNR_HOOKS)
    extract_for_timing $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set parasitics "extracted from the routed wires"
}
set worst_setup [worst_slack -max -scene slow]
set worst_hold [worst_slack -min -scene fast]
if {$worst_setup eq "" || $worst_hold eq ""} {
    error "hold buffers: FAIL, the timer found no constrained path"
}
puts [format "hold buffers: parasitics %s, worst setup %.1f ps at SS, worst hold %.1f ps at FF" $parasitics $worst_setup $worst_hold]

set report [open $out_dir/hold_buffers.rpt w]
puts $report "Hold buffer breakdown of $database, written by scripts/hold_buffers.tcl"
puts $report "Parasitics $parasitics. Worst setup [format %.1f $worst_setup] ps at SS, worst hold [format %.1f $worst_hold] ps at FF."
puts $report ""
puts $report "Cells by inserting step, of $placed placed cells (no taps, fill or macros)"
foreach kind $kinds {
    puts $report [format "  %-16s %6d cells %5.1f%% %9.2f um2" $kind [dict get $kind_count $kind] \
        [expr {100.0 * [dict get $kind_count $kind] / $placed}] [dict get $kind_area $kind]]
}

# Give the worst path of one kind at one corner, or an empty list
proc worst_path {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {}
    }
    return [lindex $paths 0]
}

# Give a path's slack, its start and its end as one line of text
proc path_text {path} {
    if {$path eq {}} {
        return "no path"
    }
    return [format "%.1f ps, %s to %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

# Give the mean clock arrival of a list of register clock pins at one corner
proc mean_arrival {pins corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin core_clk $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Give the clock pins of the flops among some cells
proc flop_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set ref [get_property $cell ref_name]
        if {[string match fake* $ref] || [string match ICG* $ref]} {
            continue
        }
        lappend pins {*}[get_pins -of_objects $cell -filter "name == CLK"]
    }
    return $pins
}

# Give a value in ps, or "none"
proc ps {value} {
    if {$value eq ""} {
        return none
    }
    return [format %.1f $value]
}

# Give the difference of two values in ps with its sign, or "none"
proc difference {value reference} {
    if {$value eq "" || $reference eq ""} {
        return none
    }
    return [format %+.1f [expr {$value - $reference}]]
}

# Report each SRAM clock pin against the flops that launch into it and capture from it
# The pins of each macro clock are those that the library times against it.
set macro_clocks {
    fakeram7_64x256 {clk {ce_in we_in addr_in* wd_in*} {rd_out*}}
    fakeregfile_128x64 {rclk {ren_in raddr_in*} {rdata_out*} wclk {wen_in waddr_in* wdata_in* wmask_in*} {}}
}
puts $report ""
puts $report "SRAM clock pins (arrival midway between early and late, mean of the flops that launch into the pins of that clock"
puts $report "and capture from them; setup at SS and hold at FF with the constraints' derates and uncertainty)"
set sram_limits [dict create]
foreach macro [get_cells * -filter "ref_name =~ fake*"] {
    set macro_name [get_full_name $macro]
    set ref [get_property $macro ref_name]
    foreach {clock_name input_names output_names} [dict get $macro_clocks $ref] {
        set clock_pin [get_pins -of_objects $macro -filter "name == $clock_name"]
        set inputs {}
        foreach pattern $input_names {
            lappend inputs {*}[get_pins -of_objects $macro -filter "name =~ $pattern"]
        }
        set outputs {}
        foreach pattern $output_names {
            lappend outputs {*}[get_pins -of_objects $macro -filter "name =~ $pattern"]
        }
        set launch_pins [flop_clock_pins [get_fanin -to $inputs -startpoints_only -only_cells]]
        set capture_pins {}
        if {[llength $outputs]} {
            set capture_pins [flop_clock_pins [get_fanout -from $outputs -endpoints_only -only_cells]]
        }
        set flop_pins [lsort -unique [concat $launch_pins $capture_pins]]
        set line "sram: $macro_name/$clock_name ($ref), [llength $inputs] inputs, [llength $launch_pins] launching and\
            [llength $capture_pins] capturing flops"
        puts $line
        puts $report $line
        foreach corner {slow fast} {
            set at [clock_arrival $clock_pin core_clk $corner]
            set flops [mean_arrival $flop_pins $corner]
            set launch [mean_arrival $launch_pins $corner]
            set line [format "sram:   %s clock pin %s ps, flops' mean %s ps (%s), launching flops' mean %s ps (%s)" $corner [ps $at] \
                [ps $flops] [difference $at $flops] [ps $launch] [difference $at $launch]]
            puts $line
            puts $report $line
        }
        set setup_in [worst_path max slow -to $inputs]
        set hold_in [worst_path min fast -to $inputs]
        set setup_out [worst_path max slow -from $clock_pin]
        set hold_out [worst_path min fast -from $clock_pin]
        with_output_to_variable text {report_checks -path_delay min -scene fast -to $inputs}
        set hold_time [expr {[regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> value] ? $value : ""}]
        foreach {label path} [list "setup in at SS" $setup_in "setup out at SS" $setup_out "hold in at FF" $hold_in \
                "hold out at FF" $hold_out] {
            set line "sram:   $label [path_text $path]"
            puts $line
            puts $report $line
        }
        set line "sram:   library hold time of the worst input [ps $hold_time] ps"
        puts $line
        puts $report $line
        dict set sram_limits $macro_name/$clock_name [list $ref \
            [expr {$setup_in eq {} ? "" : [get_property $setup_in slack]}] \
            [expr {$setup_out eq {} ? "" : [get_property $setup_out slack]}] \
            [expr {$hold_in eq {} ? "" : [get_property $hold_in slack]}] \
            [expr {$hold_out eq {} ? "" : [get_property $hold_out slack]}]]
    }
}

# Derive how far each macro type's clock can move earlier
# An earlier SRAM clock takes setup slack from the paths into it and hold slack from the paths out of it, and gives both to
# the other side. The setup slack into the macro at SS bounds the move at SS; the hold out of it bounds it at FF.
puts $report ""
puts $report "Earlier SRAM clock, bound per macro type (worst over its clock pins)"
foreach ref {fakeram7_64x256 fakeregfile_128x64} {
    set setup_in {}
    set setup_out {}
    set hold_in {}
    set hold_out {}
    dict for {pin limits} $sram_limits {
        lassign $limits pin_ref setup_in_pin setup_out_pin hold_in_pin hold_out_pin
        if {$pin_ref ne $ref} {
            continue
        }
        foreach list_name {setup_in setup_out hold_in hold_out} value [list $setup_in_pin $setup_out_pin $hold_in_pin $hold_out_pin] {
            if {$value ne ""} {
                lappend $list_name $value
            }
        }
    }
    foreach list_name {setup_in setup_out hold_in hold_out} {
        set $list_name [expr {[llength [set $list_name]] ? [tcl::mathfunc::min {*}[set $list_name]] : ""}]
    }
    set line [format "sram: %s worst setup in %s ps and out %s ps at SS, hold in %s ps and out %s ps at FF; earlier by at most %s ps at SS" \
        $ref [ps $setup_in] [ps $setup_out] [ps $hold_in] [ps $hold_out] [ps $setup_in]]
    puts $line
    puts $report "  $line"
}

# Tell whether a cell is one of the repair buffers
proc is_repair {inst} {
    return [dict exists $::repair_cells [$inst getName]]
}

# Give the driving pin of a net, an instance pin or a port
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

# Give the output net of a buffer
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Give the load pins that a repair cell finally serves, through repair cells only
# A load is "iterm ID" or "bterm NAME"; results are kept, since the chains share their tails.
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
            set load [$iterm getInst]
            if {[is_repair $load]} {
                lappend loads {*}[final_loads $load]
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

# Trace a load pin back through repair cells to where its chain begins
# Gives the number of hold buffers, the number of repair cells, the kind of the first other driver and, for a port or
# a flop, its name.
proc chain_back {iterm} {
    set holds 0
    set cells 0
    set net [$iterm getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq {}} {
            return [list $holds $cells undriven]
        }
        lassign $driver type object
        if {$type eq "bterm"} {
            return [list $holds $cells "input port" [$object getName]]
        }
        set inst [$object getInst]
        if {![is_repair $inst]} {
            set master [$inst getMaster]
            set pin_name [[$object getMTerm] getName]
            if {[$master isBlock]} {
                return [list $holds $cells "SRAM output"]
            } elseif {[string match ICG* [$master getName]]} {
                return [list $holds $cells "clock gate"]
            } elseif {[$master isSequential]} {
                return [list $holds $cells "flop $pin_name" [$inst getName]]
            } elseif {[string match TIE* [$master getName]]} {
                return [list $holds $cells "tie cell"]
            }
            return [list $holds $cells "logic gate"]
        }
        incr cells
        if {[dict get $::repair_cells [$inst getName]] eq "hold"} {
            incr holds
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
        if {$net eq "NULL"} {
            return [list $holds $cells undriven]
        }
    }
}

# Give the class of a timing endpoint pin, with the start of the worst hold path into it
proc endpoint_class {pin start} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fake* $ref]} {
        return "SRAM input $ref"
    }
    if {[string match ICG* $ref]} {
        return [expr {$pin_name eq "ENA" ? "clock gate enable" : "clock gate test enable"}]
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        switch -- $pin_name {
            SI {
                return "scan input"
            }
            SE {
                return "scan enable"
            }
            D {
                if {$start eq ""} {
                    return "register without hold check"
                } elseif {[$start is_top_level_port]} {
                    return "port register"
                } elseif {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} {
                    return "SRAM output to register"
                }
                return "register to register"
            }
        }
        return "register pin $pin_name"
    }
    return ""
}

# Classify every load pin that the hold buffers and the other repair cells finally serve
# A pin on logic takes the class of the worst FF hold path through it. A flop D pin is a port register when its chain
# begins at an input port or its worst FF hold path starts at one.
set final_memo [dict create]
set load_iterms [dict create]
set cell_loads [dict create]
dict for {name kind} $repair_cells {
    dict set cell_loads $name [final_loads [$block findInst $name]]
}
set load_class [dict create]
set load_chain [dict create]
set through_logic [dict create]
dict for {id iterm} $load_iterms {
    set pin [sta::db_to_sta_pin $iterm]
    set chain [chain_back $iterm]
    dict set load_chain $id $chain
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set path {}
    set endpoint_pin $pin
    if {[$master isBlock] || [$master isSequential]} {
        set path [worst_path min fast -to $pin]
    } else {
        set path [worst_path min fast -through $pin]
        dict set through_logic $id 1
        if {$path ne {}} {
            set endpoint_pin [get_property $path endpoint]
        }
    }
    set start [expr {$path eq {} ? "" : [get_property $path startpoint]}]
    set class [endpoint_class $endpoint_pin $start]
    if {$class eq ""} {
        set class "logic without hold path"
    }
    if {[lindex $chain 2] eq "input port" && $class eq "register to register"} {
        set class "port register"
    }
    if {$class eq "scan input"} {
        set source [lindex $chain 2]
        set class [expr {$source eq "input port" ? "scan input from scan_in" : ([string match flop* $source] ? \
            "scan input from a flop" : "scan input from $source")}]
    }
    dict set load_class $id $class
}
puts "hold buffers: [dict size $load_iterms] load pins classified, [dict size $through_logic] of them on logic"

# Rank the classes for counting a cell once
set class_order {"SRAM input fakeram7_64x256" "SRAM input fakeregfile_128x64" "clock gate enable" "clock gate test enable" "scan enable" "scan input from scan_in"
    "scan input from a flop" "port register" "SRAM output to register" "output port" "register to register"}
proc class_rank {class} {
    set rank [lsearch -exact $::class_order $class]
    return [expr {$rank < 0 ? [llength $::class_order] : $rank}]
}

# Tally the cells of one kind by the classes of the loads that they finally serve
proc tally {kind} {
    set tally [dict create]
    dict for {name loads} $::cell_loads {
        if {[dict get $::repair_cells $name] ne $kind} {
            continue
        }
        set classes {}
        foreach load $loads {
            lassign $load type key
            lappend classes [expr {$type eq "bterm" ? "output port" : [dict get $::load_class $key]}]
        }
        set classes [lsort -unique $classes]
        if {![llength $classes]} {
            set classes {"no load"}
        }
        set master [[$::block findInst $name] getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        set first [lindex [lsort -command {apply {{a b} {expr {[class_rank $a] - [class_rank $b]}}}} $classes] 0]
        foreach class $classes {
            dict incr tally "$class,each"
        }
        dict incr tally "$first,once"
        dict set tally "$first,area" [expr {([dict exists $tally "$first,area"] ? [dict get $tally "$first,area"] : 0.0) + $area}]
        if {[llength $classes] > 1} {
            dict incr tally "several"
        }
    }
    return $tally
}

# Gather the endpoints that hold buffers serve, with their chain lengths
set endpoint_stats [dict create]
set served [dict create]
dict for {name loads} $cell_loads {
    if {[dict get $repair_cells $name] ne "hold"} {
        continue
    }
    foreach load $loads {
        dict set served $load 1
    }
}
dict for {load _} $served {
    lassign $load type key
    if {$type eq "bterm"} {
        set class "output port"
        set source "logic gate"
        set net [[$block findBTerm $key] getNet]
        set driver [net_driver $net]
        set holds 0
        set cells 0
        while {$driver ne {} && [lindex $driver 0] eq "iterm" && [is_repair [[lindex $driver 1] getInst]]} {
            set inst [[lindex $driver 1] getInst]
            incr cells
            if {[dict get $repair_cells [$inst getName]] eq "hold"} {
                incr holds
            }
            set input_net NULL
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set input_net [$input getNet]
                }
            }
            set driver [expr {$input_net eq "NULL" ? {} : [net_driver $input_net]}]
        }
    } else {
        set class [dict get $load_class $key]
        lassign [dict get $load_chain $key] holds cells source
    }
    dict incr endpoint_stats "$class,count"
    dict incr endpoint_stats "$class,holds" $holds
    dict incr endpoint_stats "$class,cells" $cells
    if {[dict exists $through_logic $key]} {
        dict incr endpoint_stats "$class,logic"
    }
    dict incr endpoint_stats "source,$source"
    dict incr endpoint_stats "source,$class,$source"
}

# Write the tables
set hold_tally [tally hold]
set classes {}
foreach key [concat [dict keys $hold_tally] [dict keys $endpoint_stats]] {
    set class [lindex [split $key ,] 0]
    if {$class ni {several source} && $class ni $classes} {
        lappend classes $class
    }
}
set classes [lsort -command {apply {{a b} {expr {[class_rank $a] - [class_rank $b]}}}} $classes]
proc value {tally key} {
    return [expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}]
}
puts $report ""
puts $report "Hold buffers by the class of the load pins that their chain finally serves"
puts $report "(each: counted under every class served; once: counted under the first class served in the order of the table)"
puts $report [format "  %-28s %7s %7s %10s %9s %9s %9s %9s" class each once "area um2" endpoints "on logic" "holds/ep" "cells/ep"]
set sum_once 0
set sum_area 0.0
foreach class $classes {
    set count [value $endpoint_stats "$class,count"]
    set holds_each -
    set cells_each -
    if {$count} {
        set holds_each [format %.2f [expr {double([value $endpoint_stats "$class,holds"]) / $count}]]
        set cells_each [format %.2f [expr {double([value $endpoint_stats "$class,cells"]) / $count}]]
    }
    set line [format "  %-28s %7d %7d %10.2f %9d %9d %9s %9s" $class [value $hold_tally "$class,each"] [value $hold_tally "$class,once"] \
        [value $hold_tally "$class,area"] $count [value $endpoint_stats "$class,logic"] $holds_each $cells_each]
    puts $report $line
    puts "hold buffers: [string trim $line]"
    incr sum_once [value $hold_tally "$class,once"]
    set sum_area [expr {$sum_area + [value $hold_tally "$class,area"]}]
}
puts $report [format "  %-28s %7s %7d %10.2f" total "" $sum_once $sum_area]
puts $report "  [value $hold_tally several] hold buffers serve more than one class"

puts $report ""
puts $report "Where the chains into the served endpoints begin (first driver that is not a repair cell)"
foreach class $classes {
    set parts {}
    dict for {key count} $endpoint_stats {
        set fields [split $key ,]
        if {[lindex $fields 0] eq "source" && [llength $fields] == 3 && [lindex $fields 1] eq $class} {
            lappend parts "[lindex $fields 2] $count"
        }
    }
    puts $report [format "  %-28s %s" $class [join $parts ", "]]
}

# Time the served endpoints at FF with the scan enable free
# The repair stages free it too, so that the scan paths are padded for the shift mode.
unset_case_analysis [get_ports scan_en]
set slack_stats [dict create]
set worst_load [dict create]
dict for {load _} $served {
    lassign $load type key
    if {$type eq "bterm"} {
        set path [worst_path min fast -to [get_ports $key]]
        set class "output port"
    } else {
        set pin [sta::db_to_sta_pin [dict get $load_iterms $key]]
        set path [worst_path min fast [expr {[dict exists $through_logic $key] ? "-through" : "-to"}] $pin]
        set class [dict get $load_class $key]
    }
    if {$path eq {}} {
        dict incr slack_stats "$class,unchecked"
        continue
    }
    set slack [get_property $path slack]
    set padding 0.0
    set entered ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $repair_cells $cell_name] && [dict get $repair_cells $cell_name] eq "hold"} {
            if {[get_property $pin direction] eq "input"} {
                set entered [get_property $point arrival]
            } elseif {$entered ne ""} {
                set padding [expr {$padding + [get_property $point arrival] - $entered}]
                set entered ""
            }
        }
    }
    dict incr slack_stats "$class,count"
    dict set slack_stats "$class,sum" [expr {[value $slack_stats "$class,sum"] + $slack}]
    dict set slack_stats "$class,padding" [expr {[value $slack_stats "$class,padding"] + $padding}]
    if {$padding > 0.0 && $slack - $padding >= 0.0} {
        dict incr slack_stats "$class,met"
    }
    if {![dict exists $slack_stats "$class,least"] || $slack - $padding < [dict get $slack_stats "$class,least"]} {
        dict set slack_stats "$class,least" [expr {$slack - $padding}]
    }
    if {![dict exists $worst_load $class] || $slack < [lindex [dict get $worst_load $class] 0]} {
        dict set worst_load $class [list $slack $path]
    }
}
set_case_analysis 0 [get_ports scan_en]

# Measure the clock skew that the served scan inputs and port registers see at FF
# A scan input is compared with the flop ahead of it in the chain, a port register with the reference pin of the
# port delays, whose arrival stands for the clock at the partner.
set references [dict create]
foreach clock_name {core_clk fab_clk} {
    set reference [lindex [at_mean_arrival $clock_name] end]
    dict set references $clock_name [clock_arrival $reference $clock_name fast]
}
proc capture_arrival {iterm} {
    set clock_iterm [[$iterm getInst] findITerm CLK]
    if {$clock_iterm eq "NULL"} {
        return {}
    }
    set pin [sta::db_to_sta_pin $clock_iterm]
    foreach clock_name {core_clk fab_clk} {
        set time [clock_arrival $pin $clock_name fast]
        if {$time ne ""} {
            return [list $clock_name $time]
        }
    }
    return {}
}
set skew_stats [dict create]
dict for {load _} $served {
    lassign $load type key
    if {$type ne "iterm"} {
        continue
    }
    set class [dict get $load_class $key]
    set source [lindex [dict get $load_chain $key] 3]
    if {$class eq "scan input from a flop"} {
        set launch [capture_arrival [[$block findInst $source] findITerm CLK]]
        set capture [capture_arrival [dict get $load_iterms $key]]
        if {![llength $launch] || ![llength $capture]} {
            continue
        }
        set skew [expr {[lindex $capture 1] - [lindex $launch 1]}]
    } elseif {$class eq "port register"} {
        set capture [capture_arrival [dict get $load_iterms $key]]
        if {![llength $capture]} {
            continue
        }
        set skew [expr {[lindex $capture 1] - [dict get $references [lindex $capture 0]]}]
    } else {
        continue
    }
    dict incr skew_stats "$class,count"
    dict set skew_stats "$class,sum" [expr {[value $skew_stats "$class,sum"] + $skew}]
    if {$skew > 10.0} {
        dict incr skew_stats "$class,late"
    }
}

puts $report ""
puts $report "Capture clock against launch at FF (scan: the flop ahead in the chain; port registers: the port delays' reference)"
foreach class {"scan input from a flop" "port register"} {
    set count [value $skew_stats "$class,count"]
    if {$count} {
        set line [format "  %-24s capture later by %.1f ps on average over %d endpoints, by more than 10 ps on %d" $class \
            [expr {[value $skew_stats "$class,sum"] / $count}] $count [value $skew_stats "$class,late"]]
        puts $report $line
        puts "hold buffers: [string trim $line]"
    }
}
puts $report ""
puts $report "FF hold slack of the served endpoints in ps, scan_en free (worst path of each class in hold_paths.rpt)"
puts $report "(pad: mean cell delay of the hold buffers on the worst path into each endpoint; without: mean and least slack less"
puts $report "that delay; met: endpoints still at 0 or more without it, an estimate that keeps the wires as they are)"
puts $report [format "  %-32s %6s %6s %6s %6s %6s %6s %6s %6s" class mean worst pad without least met timed "no chk"]
set paths_report [open $out_dir/hold_paths.rpt w]
puts $paths_report "Worst FF hold path into the endpoints of each class that hold buffers serve, scan_en free"
foreach class $classes {
    set count [value $slack_stats "$class,count"]
    if {$count} {
        lassign [dict get $worst_load $class] slack path
        set mean_slack [expr {[value $slack_stats "$class,sum"] / $count}]
        set mean_padding [expr {[value $slack_stats "$class,padding"] / $count}]
        puts $report [format "  %-32s %6.1f %6.1f %6.1f %6.1f %6.1f %6d %6d %6d" $class $mean_slack $slack $mean_padding \
            [expr {$mean_slack - $mean_padding}] [dict get $slack_stats "$class,least"] [value $slack_stats "$class,met"] $count \
            [value $slack_stats "$class,unchecked"]]
        puts $paths_report "\n$class\n"
        set ends {}
        foreach side {startpoint endpoint} {
            set pin [get_property $path $side]
            lappend ends [expr {[$pin is_top_level_port] ? [get_ports [get_full_name $pin]] : $pin}]
        }
        unset_case_analysis [get_ports scan_en]
        with_output_to_variable text {report_checks -path_delay min -scene fast -format full_clock_expanded \
            -from [lindex $ends 0] -to [lindex $ends 1]}
        set_case_analysis 0 [get_ports scan_en]
        puts $paths_report $text
    } else {
        puts $report [format "  %-32s %6s %6s %6s %6s %6s %6s %6d %6d" $class - - - - - - 0 [value $slack_stats "$class,unchecked"]]
    }
}
close $paths_report

puts $report ""
puts $report "Other repair cells by the class of the load pins that they finally serve (once, in the order above)"
foreach kind [lrange $kinds 1 end] {
    if {[dict get $kind_count $kind] == 0} {
        continue
    }
    set kind_tally [tally $kind]
    set parts {}
    foreach key [dict keys $kind_tally *,once] {
        lappend parts "[lindex [split $key ,] 0] [dict get $kind_tally $key]"
    }
    puts $report [format "  %-16s %6d: %s" $kind [dict get $kind_count $kind] [join $parts ", "]]
}
close $report

# Fail on a classification that misses cells or finds nothing
if {$sum_once != $hold_total} {
    error "hold buffers: FAIL, $sum_once of $hold_total hold buffers were classified"
}
if {![llength $classes]} {
    error "hold buffers: FAIL, no class was found"
}
puts "hold buffers: PASS, $hold_total hold buffers in [llength $classes] classes, tables in $out_dir/hold_buffers.rpt"
