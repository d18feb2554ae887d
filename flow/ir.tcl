# Static drop estimate at placement

# Read the placed design
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
source $flow_dir/liberty.tcl
read_db $results_dir/place.odb
source $flow_dir/constraints.tcl

# Give M8 and M9 a resistance
# The platform leaves them without one, and the grid analysis refuses such layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Model the chip's bumps over the block
# Each rail has a 16 um bump every 50 um in x and y, the two rails offset by half a pitch in both directions. A bump
# feeds the M9 straps of its net that lie under it, at one point each, so the drop is read against the bumps and not
# against every strap, which would hide it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch 50.0
set bump_size 16.0
set sources_file [open $results_dir/power_sources.toml w]
foreach {net offset volts} {VDD 0.0 0.63 VSS 25.0 0.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set points {}
    for {set x [expr {12.5 + $offset}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {12.5 + $offset}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
            foreach strap [lsort -unique -real $straps] {
                if {abs($strap - $x) <= $bump_size / 2} {
                    lappend points [list $strap $y]
                }
            }
        }
    }
    set file [open $results_dir/bumps_$net.csv w]
    set entries {}
    foreach point $points {
        puts $file [format "%.3f, %.3f, 1.6, %.2f" {*}$point $volts]
        lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
    }
    close $file
    puts $sources_file "sources.$net = \[[join $entries {, }]\]"
    puts "ir: $net fed at [llength $points] points on its M9 straps"
}
close $sources_file

# Add the 3.5 mW that signoff adds to each SRAM's own power
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set own [lindex [sta::instance_power [get_cells [$inst getName]] [lindex [sta::scenes] 0]] 3]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + 3.5e-3}]
    }
}

# Analyze both rails
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $results_dir/bumps_$net.csv -voltage_file $results_dir/reports/ir_$net.csv
}
