# Bump feed points of the final layout

# Read the final database
set results_dir $::env(PNR_DIR)
read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Place each rail's bumps over the block
# The chip puts a 16 um bump of each rail every 50 um in x and y, the VSS bumps half a pitch from the VDD ones in both
# directions. A bump feeds every M9 strap of its own net that runs under it, at the strap's centre line and the bump's
# centre, so the static drop is read against the bumps and not against every strap.
set bump_pitch 50.0
set bump_width 16.0
set bump_start 12.5
set output [open $::env(BUMPS_TOML) w]
puts $output "# Bump feed points of [file tail $::env(BUMPS_DB)], written by flow/bumps.tcl (make bumps)"
foreach {net shift} {VDD 0.0 VSS 25.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps [lsort -unique -real $straps]
    set points {}
    for {set x [expr {$bump_start + $shift}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$bump_start + $shift}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
            foreach strap $straps {
                if {abs($strap - $x) <= $bump_width / 2} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "bumps: no M9 strap of $net lies under a bump"
    }
    puts $output "sources.$net = \[[join $points {, }]\]"
    puts "bumps: $net fed at [llength $points] points on [llength $straps] M9 straps"
}
close $output
