# Pin placement by interface and edge

# Find the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

# List the ports that match glob patterns, in bus order
proc ports_matching {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spread pins evenly over intervals of one edge, taking the layers in turn
proc place_pin_row {names edge layers intervals} {
    global die_urx die_ury pin_count
    set length 0.0
    foreach interval $intervals {
        set length [expr {$length + [lindex $interval 1] - [lindex $interval 0]}]
    }
    set spacing [expr {$length / [llength $names]}]
    set least_spacing [expr {0.096 / [llength $layers]}]
    if {$spacing < $least_spacing} {
        error "pins: [llength $names] pins on the $edge edge need [expr {$least_spacing * [llength $names]}] um, only $length um given"
    }
    set index 0
    set interval_index 0
    lassign [lindex $intervals 0] start end
    set position [expr {$start + $spacing / 2}]
    foreach name $names {
        while {$position > $end} {
            set overshoot [expr {$position - $end}]
            incr interval_index
            lassign [lindex $intervals $interval_index] start end
            set position [expr {$start + $overshoot}]
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list $position $die_ury] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict incr pin_count "$edge $layer"
        set position [expr {$position + $spacing}]
        incr index
    }
}
set pin_count [dict create]

# Keep the log to one line per edge and layer
suppress_message PPL 70

# Place the egress ports over their columns and the request port between ports 1 and 2
# North pins alternate between M3 and M5, so that each layer keeps its tracks well under half used.
set request_width 4.0
for {set port 0} {$port < 4} {incr port} {
    set start [dict get $column_x $port]
    set end [expr {$port == 3 ? $core_urx : $start + $column_pitch - 1.0}]
    if {$port == 1} {
        set end [expr {[dict get $column_x 2] - $request_width - 0.5}]
    }
    place_pin_row [ports_matching egr${port}_*] north {M3 M5} [list [list $start $end]]
}
set request_end [expr {[dict get $column_x 2] - 0.5}]
place_pin_row [ports_matching req_*] north {M3 M5} [list [list [expr {$request_end - $request_width}] $request_end]]

# Place the controller port along the south edge
set write_data [ports_matching ctl_wdata*]
set write_end [expr {max([dict get $column_x 0], $core_llx + 0.072 * [llength $write_data])}]
place_pin_row $write_data south {M3 M5} [list [list $core_llx $write_end]]
set command [ports_matching ctl_cmd_* ctl_ref_*]
set command_start [expr {$centre_x - 0.072 * [llength $command] / 2}]
set command_end [expr {$centre_x + 0.072 * [llength $command] / 2}]
place_pin_row $command south {M3 M5} [list [list $command_start $command_end]]
place_pin_row [ports_matching ctl_rtn_*] south {M3 M5} \
    [list [list [expr {$write_end + 1.0}] [expr {$command_start - 1.0}]] [list [expr {$command_end + 1.0}] $core_urx]]

# Place ingress, clocks, resets, scan and AHB-Lite up the west edge
set core_height [expr {$core_ury - $core_lly}]
set ingress_top [expr {$core_lly + 0.55 * $core_height}]
set control_top [expr {$core_lly + 0.70 * $core_height}]
place_pin_row [ports_matching ing_*] west {M4} [list [list $core_lly $ingress_top]]
set core_control [concat core_clk core_rst_n scan_en [ports_matching scan_in*] [ports_matching scan_out*] fab_clk fab_rst_n]
place_pin_row $core_control west {M4} [list [list $ingress_top $control_top]]
place_pin_row [ports_matching ahb_*] west {M4} [list [list $control_top $core_ury]]

# Report the track share of each edge and layer
dict for {key count} $pin_count {
    lassign $key edge layer
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set span [expr {$edge eq "west" ? [$die dy] : [$die dx]}]
    puts [format "pins: %-5s %s %5d pins, %4.1f%% of the edge's tracks" $edge $layer $count \
        [expr {100.0 * $count * $pitch / $span}]]
}
set unplaced [llength [ports_matching *]]
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr unplaced -1
    }
}
if {$unplaced} {
    error "pins: $unplaced ports have no place"
}
