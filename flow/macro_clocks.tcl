# Early clock for the SRAM macros

# Move the clock of each SRAM up its tree until the clock arrives a target time ahead of where it arrived at the leaf
# Every SRAM input needs 50 ps of hold, which a flop's clock-to-output does not cover at the fast corner, so hold repair
# strings buffers onto every data, address and enable pin. An earlier macro clock gives that hold back from the setup
# slack into the macro, and the paths out of the macro gain setup. The pin moved is the clock input of the gate that drives the
# macro through its buffers, else the macro's own clock pin. A buffer left with no load is removed.
proc schedule_macro_clocks {target_fast limit_slow} {
    set block [ord::get_db_block]
    set moved 0
    foreach macro_pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_register_clock == 1"] {
        set target_pin $macro_pin
        set pin $macro_pin
        while 1 {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set master [get_property [get_cells -of_objects $driver] ref_name]
            if {[string match ICG* $master]} {
                set target_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "name == CLK"]
                break
            }
            if {![string match BUF* $master]} {
                break
            }
            set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "name == A"]
        }
        set iterm [sta::sta_to_db_pin $target_pin]
        if {[$iterm getNet] eq "NULL"} {
            error "macro clocks: [get_full_name $target_pin] has no clock net"
        }

        # Walk up the clock buffers while the arrival gained stays within the bounds
        set clock_name [get_name [lindex [get_property $target_pin clocks] 0]]
        set start_fast [clock_arrival $target_pin $clock_name fast]
        set start_slow [clock_arrival $target_pin $clock_name slow]
        set chosen [$iterm getNet]
        set gained_fast 0.0
        set gained_slow 0.0
        set net $chosen
        while {$gained_fast < $target_fast} {
            set source [$net getFirstOutput]
            if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
                break
            }
            set input [[$source getInst] findITerm A]
            set upper [$input getNet]
            set input_pin [get_pins [[$source getInst] getName]/A]
            set fast [expr {$start_fast - [clock_arrival $input_pin $clock_name fast]}]
            set slow [expr {$start_slow - [clock_arrival $input_pin $clock_name slow]}]
            if {$slow > $limit_slow} {
                break
            }
            set chosen $upper
            set gained_fast $fast
            set gained_slow $slow
            set net $upper
        }
        if {$chosen eq [$iterm getNet]} {
            puts "macro clocks: [get_full_name $target_pin] stays on [[$iterm getNet] getName]"
            continue
        }

        # Connect the pin to the chosen net, and remove the buffers that lost their last load
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $chosen
        incr moved
        puts [format "macro clocks: %s from %s to %s, %.1f ps earlier at the fast corner, %.1f ps at the slow" \
            [get_full_name $target_pin] [$old getName] [$chosen getName] $gained_fast $gained_slow]
        while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set buffer [[lindex [$old getITerms] 0] getInst]
            set upper [[$buffer findITerm A] getNet]
            puts "macro clocks: removing [$buffer getName], which drove only [get_full_name $target_pin]"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old [expr {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL" ? "NULL" : $upper}]
            if {$old ne "NULL" && $old eq $chosen} {
                break
            }
        }
    }
    return $moved
}
