# Macro placement

# Find the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Snap a coordinate down to a grid in microns
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the window and retry macros by master and name
set window_macros [dict create]
set retry_macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x256" && [regexp {u_window_([0-3])\W.*u_data_(lo|hi)} $name -> port half]} {
        dict set window_macros $port $half $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_list_pc([01])} $name -> channel]} {
        dict set retry_macros $channel $inst
    }
}
if {[dict size $window_macros] != 4 || [dict size $retry_macros] != 2} {
    error "macros: expected 4 window columns and 2 retry lists, found [dict keys $window_macros] and [dict keys $retry_macros]"
}
set window_master [[dict get $window_macros 0 lo] getMaster]
set window_width [expr {[$window_master getWidth] / double($dbu)}]
set window_height [expr {[$window_master getHeight] / double($dbu)}]
set retry_master [[dict get $retry_macros 0] getMaster]
set retry_width [expr {[$retry_master getWidth] / double($dbu)}]
set retry_height [expr {[$retry_master getHeight] / double($dbu)}]

# Keep-out around every macro, taken out of the rows by the tap step
set macro_halo_x 1.08
set macro_halo_y 0.54

# Share the width that the columns leave
# The ingress and AHB logic takes 30% of the spare width on the west, each port's channel a quarter of the rest.
set north_band 10.0
set spare_width [expr {$core_urx - $core_llx - 4 * $window_width}]
set west_width [expr {0.3 * $spare_width}]
set channel_width [expr {($spare_width - $west_width) / 4}]
set column_pitch [expr {$window_width + $channel_width}]

# Place the window columns under their egress pins
# Macros sit on the site grid in x, and in y on the M4 track grid that their pins need (0.048 um).
# The two macros of a column stand three M4 pitches apart. Abutted, the lowest pin of the upper macro lay against the
# M4 obstruction of the lower one, which broke M4 spacing in every column.
set stack_gap 0.144
set column_bottom [snap [expr {$core_ury - $north_band - 2 * $window_height - $stack_gap}] 0.048]
set column_x [dict create]
for {set port 0} {$port < 4} {incr port} {
    set x [snap [expr {$core_llx + $west_width + $port * $column_pitch}] 0.108]
    dict set column_x $port $x
    place_macro -macro_name [[dict get $window_macros $port lo] getName] -location [list $x $column_bottom] -orientation MY
    place_macro -macro_name [[dict get $window_macros $port hi] getName] \
        -location [list $x [expr {$column_bottom + $window_height + $stack_gap}]] -orientation MY
}

# Place the retry lists facing each other in the south centre
# The list of pseudo-channel 0 faces east (MY) and that of pseudo-channel 1 faces west (R0), across the retry logic.
# They stand on the core's south edge, so rows and horizontal routes pass between them and the window columns.
set retry_gap 24.0
set retry_y [expr {ceil($core_lly / 0.048 - 1e-6) * 0.048}]
set centre_x [expr {($core_llx + $core_urx) / 2}]
set retry_west_x [snap [expr {$centre_x - $retry_gap / 2 - $retry_width}] 0.108]
set retry_east_x [snap [expr {$centre_x + $retry_gap / 2}] 0.108]

# Keep the retry lists' pin columns off the M5 tracks
# Their M4 pins are 0.024 um squares in one column at the pin edge, 0.012 um inside it. A column centred on an M5 track
# drew the router's vias straight onto every pin, and the stacked vias of neighbouring pins broke spacing there (312
# markers in a first detailed route). Each list steps away from the channel, one placement step at a time, until its pin
# centres lie at least a third of the M5 pitch from a track.
proc pin_track_distance {pin_x} {
    set distance [expr {fmod($pin_x - 0.012 + 1000 * 0.048, 0.048)}]
    return [expr {min($distance, 0.048 - $distance)}]
}
while {[pin_track_distance [expr {$retry_west_x + $retry_width - 0.012}]] < 0.016 - 1e-6} {
    set retry_west_x [expr {$retry_west_x - 0.108}]
}
while {[pin_track_distance [expr {$retry_east_x + 0.012}]] < 0.016 - 1e-6} {
    set retry_east_x [expr {$retry_east_x + 0.108}]
}
place_macro -macro_name [[dict get $retry_macros 0] getName] -location [list $retry_west_x $retry_y] -orientation MY
place_macro -macro_name [[dict get $retry_macros 1] getName] -location [list $retry_east_x $retry_y] -orientation R0

# Fix the macros and report them
foreach inst [concat [dict values [dict get $window_macros 0]] [dict values [dict get $window_macros 1]] \
        [dict values [dict get $window_macros 2]] [dict values [dict get $window_macros 3]] [dict values $retry_macros]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-4s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Clear the rows over a gap between a retry list and the window column above it
# A gap narrower than the M8 pitch (plus the halos) holds too little for the grid to feed on its own, so it joins the
# retry list's keep-out; routes still pass through it.
set m8_gap_limit 9.2
foreach channel {0 1} {
    set retry_box [[dict get $retry_macros $channel] getBBox]
    set gap [expr {($column_bottom * $dbu - [$retry_box yMax]) / double($dbu)}]
    if {$gap >= $m8_gap_limit} {
        continue
    }
    set x1 [expr {[$retry_box xMin] - round($macro_halo_x * $dbu)}]
    set x2 [expr {[$retry_box xMax] + round($macro_halo_x * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$retry_box yMax] || [$row_box yMin] >= round($column_bottom * $dbu) ||
            [$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set count [$row getSiteCount]
        lassign [$row getOrigin] origin_x origin_y
        set west_sites [expr {max(0, ($x1 - $origin_x) / $spacing)}]
        set east_start [expr {($x2 - $origin_x + $spacing - 1) / $spacing}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
        }
        if {$east_start < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $spacing}] $origin_y $orient \
                HORIZONTAL [expr {$count - $east_start}] $spacing
        }
    }
    puts [format "macros: rows cleared over the %.2f um gap above retry list %d" $gap $channel]
}

