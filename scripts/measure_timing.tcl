# Clock arrivals and risk paths at one corner

# Read the technology, cells and macros
set corner $::env(MEASURE_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}

# Read this corner's cells of every flavour, the macros last
# The macros have one typical view, which serves every corner under the derate of the constraints.
set library_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $library_dir/$macro.lib
}

# Read the routed layout and its parasitics at this corner
read_def $::env(MEASURE_DEF)
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
set facts [open $::env(MEASURE_OUT) w]
puts $facts "corner\t$corner"

# Write one fact as name and values
proc fact {args} {
    puts $::facts [join $args \t]
    puts "measure timing: $::corner [join $args { }]"
}

# Give a rising clock arrival midway between its early and late values, in ps
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Write minimum, mean and maximum of some arrivals
proc spread {name times} {
    if {![llength $times]} {
        error "measure timing: no arrivals for $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    fact $name [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::max {*}$times]]
}

# Check the session against sign-off's worst slack
fact worst_setup [format %.2f [worst_slack -max]]
fact worst_hold [format %.2f [worst_slack -min]]

# Measure insertion delay over the flops, the SRAM clock pins and the port registers of each clock
# Port registers take data from a budgeted input or drive a budgeted output, through buffers only or through logic.
set interfaces {ing {ing_*} req {req_*} egr {egr*} ctl {ctl_*} ahb {ahb_*}}
set port_cells [dict create]
foreach {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    foreach cell $cells {
        if {![string match fake* [get_property $cell ref_name]]} {
            dict set port_cells [get_full_name $cell] $interface
        }
    }
}
foreach clock_name {core_clk fab_clk} {
    set flop_times {}
    set macro_times {}
    set port_times [dict create]
    foreach pin [all_registers -clock [get_clocks $clock_name] -rise_clock [get_clocks $clock_name] -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set time [arrival $pin]
        if {[string match fake* [get_property $cell ref_name]]} {
            lappend macro_times $time
            continue
        }
        lappend flop_times $time
        set name [get_full_name $cell]
        if {[dict exists $port_cells $name]} {
            dict lappend port_times [dict get $port_cells $name] $time
            dict lappend port_times all $time
        }
    }
    spread clock_flops_$clock_name $flop_times
    if {[llength $macro_times]} {
        spread clock_macros_$clock_name $macro_times
    }
    dict for {interface times} $port_times {
        spread clock_ports_${clock_name}_$interface $times
    }
}

# Give the worst path between two sets as slack, arrival, levels, start and end
proc worst_path {name side from to} {
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {$from ne ""} {
        lappend options -from $from
    }
    if {$to ne ""} {
        lappend options -to $to
    }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
        error "measure timing: no path for $name"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set pins [[$worst path] pins]
    set levels 0
    set start [get_full_name [lindex $pins end]]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            set start [get_full_name $pin]
            incr levels -1
            break
        }
        if {[get_property $pin direction] eq "output"} {
            incr levels
        }
        set start [get_full_name $pin]
    }
    fact path_$name [format %.1f [expr {[$worst slack] * 1e12}]] [format %.1f [expr {[$worst data_arrival_time] * 1e12}]] \
        $levels $start [get_full_name [$worst pin]]
}

# Measure the return fan-out into the window macros and the return port
set return_flops [get_cells {u_ctl_port.rtn_data[*]*}]
set window_inputs [get_pins {u_window_*.u_data_*.u_macro/wd_in[*]}]
worst_path fanout_setup max $return_flops $window_inputs
worst_path fanout_hold min $return_flops $window_inputs
worst_path return_port_setup max [get_ports {ctl_rtn_data[*]}] $return_flops
worst_path return_port_hold min [get_ports {ctl_rtn_data[*]}] $return_flops
worst_path window_read_setup max [get_cells {u_window_*.u_data_*.u_macro}] [get_cells {u_window_*.egr_data[*]*}]

# Measure the conflict check and issue decision
# The timers are compared a cycle ahead into eligible_ahead and blocked_ahead; the decision then masks them with the
# banks issued in the last cycle and picks one command.
set timers [get_cells {u_bank_state.g_bank[*].row_timer[*]* u_bank_state.g_bank[*].refresh_timer[*]* u_bank_state.g_bank[*].pending_count[*]*}]
set decision_inputs [get_cells {u_issue.eligible_ahead[*]* u_issue.blocked_ahead[*]* u_issue.priority_mask[*]* u_issue.last_write* u_bank_state.issued_banks[*]*}]
worst_path timer_compare max $timers [get_cells {u_issue.eligible_ahead[*]* u_issue.blocked_ahead[*]*}]
worst_path issue_decision max $decision_inputs ""
worst_path command_register max "" [get_cells {u_issue.cmd_*}]
worst_path core_clk max [all_registers -clock [get_clocks core_clk]] ""
close $facts
