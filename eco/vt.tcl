# Recovery ECO threshold swaps

set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. flow]
set results_dir $::env(RECOVERY_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
source $flow_dir/corners.tcl
read_db $::env(RECOVERY_START_DB)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
source $flow_dir/clock_report.tcl
source $eco_dir/common.tcl

# Setup aim of the swaps at SS on the flow's extraction, in ps
set setup_aim $::env(RECOVERY_SETUP_AIM)
# Hold floor of the swaps at FF, in ps; the next stage repairs hold, so a swap may take hold slack down to it
set hold_floor $::env(RECOVERY_VT_HOLD_FLOOR)

extract_for_timing $extraction_rules
report_recovery_slack "vt: as released"
report_clock_arrivals $reports_dir/vt_clocks_before.rpt
set leakage_before [leakage_mw slow]
puts "vt: as released, standard-cell leakage at SS [format %.4f $leakage_before] mW"

set block [ord::get_db_block]

# Swap a list of instances to a flavour, and give the list of those swapped, with their old masters
proc swap_flavour {insts to_suffix} {
    set done {}
    foreach inst $insts {
        set old [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $old -> stem vt]} {
            continue
        }
        set new $stem$to_suffix
        if {$new eq $old} {
            continue
        }
        set master [[ord::get_db] findMaster $new]
        if {$master eq "NULL"} {
            error "vt: no master $new for [$inst getName]"
        }
        $inst swapMaster $master
        lappend done [list $inst $old]
    }
    return $done
}

proc swap_back {swapped} {
    foreach entry $swapped {
        lassign $entry inst old
        $inst swapMaster [[ord::get_db] findMaster $old]
    }
}

# Flops: all to RVT, then back to LVT at both ends of each path under the aim, until none is left
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH*_ASAP7_75t_L [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped [swap_flavour $flops R]
puts "vt: [llength $swapped] flops to RVT"
report_recovery_slack "vt: flops in RVT"
set reverted 0
for {set round 1} {$round <= 20} {incr round} {
    set late [find_timing_paths -path_delay max -scene slow -slack_max $setup_aim -group_path_count 2000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $late]} {
        break
    }
    set back {}
    foreach path $late {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [string match SDFH*_ASAP7_75t_R [[$inst getMaster] getName]]} {
                lappend back $inst
            }
        }
    }
    set back [lsort -unique $back]
    if {![llength $back]} {
        puts "vt: round $round, [llength $late] endpoints under the aim have no RVT flop at either end"
        break
    }
    swap_flavour $back L
    incr reverted [llength $back]
    puts "vt: round $round, [llength $late] endpoints under ${setup_aim} ps, [llength $back] flops back to LVT"
}
puts "vt: [expr {[llength $swapped] - $reverted}] flops stay in RVT, $reverted back in LVT"
report_recovery_slack "vt: flops done"

# Clock gates: SLVT to RVT one by one, widest first, each kept only if setup stays at the aim and hold at the floor
set gates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG*_ASAP7_75t_SL $name]} {
        lappend gates [list $inst [[$inst getMaster] getWidth]]
    }
}
set kept_gates 0
foreach entry [lsort -integer -decreasing -index 1 $gates] {
    set inst [lindex $entry 0]
    set swapped_gate [swap_flavour [list $inst] R]
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    if {$setup < $setup_aim || $hold < $hold_floor} {
        swap_back $swapped_gate
    } else {
        incr kept_gates
    }
}
puts "vt: $kept_gates of [llength $gates] SLVT clock gates to RVT"
report_recovery_slack "vt: clock gates done"

# Clock buffers: LVT to RVT one by one, most power first, each kept only if setup, hold and slew stay within bounds
# The swaps move the insertion delay and the skew at the port registers, so they are made only when asked for.
set slow_scene [sta::find_scene slow]
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$::env(RECOVERY_CLOCK_BUFFERS) && [string match clkbuf* $name] &&
            [string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
        lassign [sta::instance_power [get_cells $name] $slow_scene] internal switching leakage
        lappend buffers [list $inst [expr {$internal + $switching + $leakage}]]
    }
}
set kept_buffers 0
foreach entry [lsort -real -decreasing -index 1 $buffers] {
    set inst [lindex $entry 0]
    set swapped_buffer [swap_flavour [list $inst] R]
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    if {$setup < $setup_aim || $hold < $hold_floor || [sta::max_slew_violation_count] > 0} {
        swap_back $swapped_buffer
    } else {
        incr kept_buffers
    }
}
puts "vt: $kept_buffers of [llength $buffers] LVT clock buffers to RVT"
report_recovery_slack "vt: clock buffers done"
report_clock_arrivals $reports_dir/vt_clocks_after.rpt

set leakage_after [leakage_mw slow]
puts "vt: standard-cell leakage at SS [format %.4f $leakage_before] mW before, [format %.4f $leakage_after] mW after"
report_flavours "vt: after"

write_db $results_dir/vt.odb
write_def $results_dir/vt.def
