# Power grid

# Find the block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Set the strap geometry against the stripe pattern
# An M5 pair (VDD centre 0.156 um, VSS centre 0.396 um into each 0.768 um M7 period) keeps its stacks clear of the
# reserved M7 tracks. An M8 strap is centred 1.556 um into each 4.096 um M6 period, with VDD and VSS in turn.
set m7_period [expr {$stripe_period(M7) * $track_pitch(M7)}]
set m6_period [expr {$stripe_period(M6) * $track_pitch(M6)}]
set m5_width 0.120
set m5_spacing 0.120
set m5_phase 0.156
set m5_pitch [expr {6 * $m7_period}]
set m5_macro_pitch $m7_period
set m8_width 1.600
set m8_phase 1.556
set m8_pitch [expr {2 * $m6_period}]
set m9_width 1.600
set m9_pitch 10.240

# Give the offset from a grid edge that puts a strap centre on a phase of a period from the die origin
proc strap_offset {edge period phase} {
    set offset [expr {fmod($phase - fmod($edge, $period) + 2 * $period, $period)}]
    return [format %.3f $offset]
}

# Build the core grid
# M1 and M2 rails follow the rows and M5 straps cross them, M8 and M9 form the mesh. M6 and M7 carry no straps, only
# the via stacks from M5 to M8.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [strap_offset $core_llx $m7_period $m5_phase]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_period - $m8_width}] -pitch $m8_pitch \
    -offset [strap_offset $core_lly $m6_period $m8_phase]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 keep to six rows of cuts. A full array under a 1.6 um M8 strap left M6 pieces 1.6 um tall
# in every stack, over the deck's 0.64 um limit on the width of M6 (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.080 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build a grid over each macro's M4 pins
# The retry lists draw over 10 W/mm2, so their M5 straps repeat every 0.768 um per net instead of 4.608 um. A gap to the
# macro above that is narrower than the M8 pitch joins the macro's halo, so no short M5 pieces are left in it that the
# grid would join by extra M8 on the reserved M6 tracks.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pitch $m5_pitch
    if {[$master getName] eq "fakeregfile_128x64"} {
        set pitch $m5_macro_pitch
    }
    set halo_top 0.5
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[[$other getMaster] isBlock] && [$other_box yMin] >= [$box yMax] &&
            [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            set gap [expr {([$other_box yMin] - [$box yMax]) / double($dbu)}]
            if {$gap < $m8_pitch + 1.0} {
                set halo_top [expr {max($halo_top, $gap)}]
            }
        }
    }
    set grid_name grid_[regsub -all {\W} [$inst getName] _]
    define_pdn_grid -name $grid_name -macro -instances [list [regsub -all {([\[\]\.\$])} [$inst getName] {\\\1}]] \
        -starts_with POWER -halo [list 0.5 0.5 0.5 $halo_top] -grid_over_pg_pins
    add_pdn_stripe -grid $grid_name -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch \
        -offset [strap_offset [expr {[$box xMin] / double($dbu)}] $m7_period $m5_phase]
    add_pdn_connect -grid $grid_name -layers {M4 M5}
    add_pdn_connect -grid $grid_name -layers {M5 M8} -cut_pitch 0.080 -max_rows 6
}

# Draw the grids
pdngen
