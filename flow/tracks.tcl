# Routing tracks

# Make the tracks of the lower and upper layers at the platform's pitches
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Make the free tracks of M6 and M7
# The reserved tracks are left out, so the router never uses them.
source [file dirname [info script]]/stripes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach layer {M6 M7} {
    set grid [odb::dbTrackGrid_create $block [[ord::get_db_tech] findLayer $layer]]
    set pitch [expr {round($track_pitch($layer) * $dbu)}]
    set period [expr {$stripe_period($layer) * $pitch}]
    if {$layer eq "M6"} {
        set span [$die dy]
        $grid addGridPatternX [expr {round(0.012 * $dbu)}] [expr {[$die dx] / round(0.048 * $dbu)}] [expr {round(0.048 * $dbu)}]
    } else {
        set span [$die dx]
        $grid addGridPatternY [expr {round(0.016 * $dbu)}] [expr {[$die dy] / $pitch}] $pitch
    }
    lassign $stripe_reserved($layer) first_reserved last_reserved
    for {set index 0} {$index < $stripe_period($layer)} {incr index} {
        if {$index >= $first_reserved && $index <= $last_reserved} {
            continue
        }
        set origin [expr {round($track_offset($layer) * $dbu) + $index * $pitch}]
        set count [expr {($span - $origin) / $period + 1}]
        if {$layer eq "M6"} {
            $grid addGridPatternY $origin $count $period
        } else {
            $grid addGridPatternX $origin $count $period
        }
    }
}
