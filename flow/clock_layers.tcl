# Clock trunk layers

# Give every clock net above the leaf buffers the layers M6 and M7
# The nets are traced from the clock ports through repeaters and clock gates. A net that reaches a clock pin or an SRAM
# directly is a leaf and keeps the signal layers; every other net of a tree is a trunk. The router's own clock range
# missed trunks behind the clock gates and some between buffers, which then ran on M4 and M5.
proc set_clock_trunk_layers {} {
    set block [ord::get_db_block]
    set trunks {}
    set visited [dict create]
    foreach port {core_clk fab_clk} {
        set queue [list [[$block findBTerm $port] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    set leaf 1
                    set gated [$inst findITerm GCLK]
                    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
                        lappend queue [$gated getNet]
                    }
                    continue
                }
                set outputs {}
                set inputs 0
                foreach pin [$inst getITerms] {
                    if {[$pin getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$pin isOutputSignal]} {
                        lappend outputs $pin
                    } else {
                        incr inputs
                    }
                }
                if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                    lappend queue [[lindex $outputs 0] getNet]
                } else {
                    set leaf 1
                }
            }
            if {!$leaf} {
                lappend trunks [$net getName]
            }
        }
    }
    set_net_routing -layers M6-M7 [get_nets $trunks]
    puts "clock: [llength $trunks] trunk nets of [dict size $visited] clock nets held to M6 and M7"
}
