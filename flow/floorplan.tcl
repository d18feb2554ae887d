# Floorplan of the slice

# Read the design and the flow's procedures
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
source $flow_dir/read_design.tcl
source $flow_dir/constraints.tcl
source $flow_dir/checks.tcl
source $flow_dir/scan_swap.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area that utilization counts, flops as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin_name [$master getName]]
    if {$twin_name ne ""} {
        set master [[ord::get_db] findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core at 56% utilization and 1.6 to 1, for the report below
# Taps are estimated from the tap pitch, one tap every 2 x 25 um of a row plus two end caps and two cuts per row.
# Repair at placement adds about 7% to the cell area (port, tie and slew buffers, measured on the first placements),
# so the placed design, which signoff counts, lands at 56%.
set utilization 0.56
set repair_growth 0.07
set aspect 1.6
set site_width 0.054
set row_height 0.270
set tap_distance 25.0
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set placed_area [expr {$cell_area * (1 + $repair_growth)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
for {set round 0} {$round < 5} {incr round} {
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_width [expr {$core_area / $core_height}]
    set taps [expr {$core_height / $row_height * ($core_width / (2 * $tap_distance) + 4)}]
    set core_area [expr {($placed_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set sized_rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sized_sites [expr {round($core_area / ($sized_rows * $row_height) / $site_width)}]

# Keep the outline fixed at the RTL freeze
# The sizing above gave 536 rows of 4,294 sites for the release's netlist, and the outline has been fixed there since,
# so that every build and speed grade of the slice takes the same place in the chip. The sizing is still reported, to
# show how far a netlist's own size lies from it.
set rows 536
set sites 4294
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.0f, sized at %d rows of %d sites" \
    $cell_area $macro_area $taps $sized_rows $sized_sites]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), fixed at the RTL freeze" $core_width $core_height $rows $sites]

# Make the die with margins in the same ratio
set margin_x 2.160
set margin_y 1.350
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $flow_dir/tracks.tcl

# Place the macros
source $flow_dir/macros.tcl

# Swap the flops for scan flops and open every clock gate in shift
swap_scan_flops
enable_clock_gates_in_shift

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Build the power grid and place the pins
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

# Apply the manufacturability rules
source $flow_dir/rules.tcl

# Report the utilization as signoff counts it
set counted_area $macro_area
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set counted_area [expr {$counted_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set core [$block getCoreArea]
puts [format "floorplan: utilization %.2f%%, core aspect %.3f" \
    [expr {100.0 * $counted_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}] [expr {double([$core dx]) / [$core dy]}]]

# Write the floorplan
write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def

# Check the macros, the supplies and the stripes
check_macros
check_supplies
check_reserved_stripes
