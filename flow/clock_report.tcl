# Clock arrival report

# Give the rising-edge arrival of a clock at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Report insertion delay and skew of each clock at every corner, over all of its sinks
# Flops, SRAM clock pins and clock gates are reported apart. Port registers are those that take data from a budgeted
# input port or drive a budgeted output port; their distance from the flops' mean is what the port budgets see.
proc report_clock_arrivals {report_path} {
    set file [open $report_path w]
    set port_flops [dict create]
    set budget_ports [get_ports {ing_* req_* egr* ctl_* ahb_*}]
    set inputs [get_ports $budget_ports -filter "direction == input"]
    set outputs [get_ports $budget_ports -filter "direction == output"]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to $outputs -startpoints_only -only_cells]] {
        dict set port_flops [get_full_name $cell] 1
    }
    set gate_pins {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        lappend gate_pins {*}[get_pins -of_objects $gate -filter "name == CLK"]
    }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set flop_pins {}
        set macro_pins {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macro_pins $pin
            } else {
                lappend flop_pins $pin
            }
        }
        foreach corner [lmap scene [sta::scenes] {$scene name}] {
            set times {}
            set port_times {}
            foreach pin $flop_pins {
                set time [clock_arrival $pin $clock_name $corner]
                if {$time eq ""} {
                    continue
                }
                lappend times $time
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $port_flops $cell]} {
                    lappend port_times [list $time $cell]
                }
            }
            if {![llength $times]} {
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set line [format "clock: %s %s flops %d insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
                $clock_name $corner [llength $times] $low $mean $high [expr {$high - $low}]]
            puts $line
            puts $file $line
            set worst_port 0.0
            set worst_name ""
            foreach entry $port_times {
                lassign $entry time cell
                if {abs($time - $mean) > abs($worst_port)} {
                    set worst_port [expr {$time - $mean}]
                    set worst_name $cell
                }
            }
            set line [format "clock: %s %s port registers %d, farthest from the mean %+.1f ps (%s)" \
                $clock_name $corner [llength $port_times] $worst_port $worst_name]
            puts $line
            puts $file $line
            foreach pin $macro_pins {
                set time [clock_arrival $pin $clock_name $corner]
                set line [format "clock: %s %s SRAM %s at %s ps" $clock_name $corner [get_full_name $pin] \
                    [expr {$time eq "" ? "none" : [format "%.1f (%+.1f from the flops' mean)" $time [expr {$time - $mean}]]}]]
                puts $file $line
            }
            set gate_times {}
            foreach pin $gate_pins {
                set time [clock_arrival $pin $clock_name $corner]
                if {$time ne ""} {
                    lappend gate_times $time
                }
            }
            if {[llength $gate_times]} {
                set line [format "clock: %s %s clock gates %d at %.1f to %.1f ps" $clock_name $corner [llength $gate_times] \
                    [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times]]
                puts $line
                puts $file $line
            }
        }
    }
    close $file
}
