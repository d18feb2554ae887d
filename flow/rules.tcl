# Manufacturability rules for placement and routing

# Pad flops, clock gates and cells of five or more signal pins
# The masters are found from the installed libraries, so cells that repair adds later are covered too. A flop, latch or
# clock gate is a cell with a pin of clock use.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signal_pins 0
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked || $signal_pins >= 5} {
            lappend padded_masters [$master getName]
        }
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
puts "rules: one site of padding on each side of [llength $padded_masters] masters"

# Keep signals on M2 to M7 and clock nets above the leaf buffers on M6 and M7
# The router's clock range applies to clock nets that reach no register or macro clock pin, so leaf nets stay free.
set_routing_layers -signal M2-M7 -clock M6-M7
