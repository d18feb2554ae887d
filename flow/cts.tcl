# Clock tree of the slice

# Read the placed design at both corners
set flow_dir [file dirname [info script]]
set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $flow_dir/corners.tcl
read_db $results_dir/place.odb
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/checks.tcl
source $flow_dir/clock_report.tcl

# Buffer the inputs that meet logic directly, and keep those buffers through every later repair
# Sign-off asks for a buffer between every switching input and its logic, and repair at placement left some inputs on
# gates and flops. Clock inputs get their trees instead. Without the setting, setup repair took 8 of these buffers out
# again on the AHB inputs.
set_opt_config -keep_port_buffers 1
set block [ord::get_db_block]
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk fab_clk} || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend bare_ports [$bterm getName]
            break
        }
    }
}
foreach name $bare_ports {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
        -buffer_name port_buffer -net_name port_net
}
puts "cts: buffers on [llength $bare_ports] inputs that met logic directly: [lrange $bare_ports 0 9]"

# Estimate clock wires at M5's resistance
# The platform's clock wire value (51 ohm/um) fits no layer that the trunks use; M5 (19 ohm/um) sits between the M6 and
# M7 trunks and the leaf nets below them.
set_wire_rc -clock -layer M5

# Show what drives each SRAM clock pin
# Every SRAM clock comes from a clock gate of its wrapper, so the gates are sinks of the register tree and the SRAMs
# hang on it one gate below the flops.
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock == 1"] {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        puts "cts: [get_full_name $pin] driven by [get_property [get_cells -of_objects $drivers] ref_name] [get_full_name $drivers]"
    }
}

# Build both trees from the clock ports on the west edge
# Skew is bounded, so the builder does not spend it on data paths; port registers then stay near the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 25
puts "cts: [llength [get_cells -hierarchical -filter "ref_name =~ BUF*" clkbuf*]] clock buffers named clkbuf*"

# Read the constraints again behind the tree
# Port delays count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $reports_dir/cts_clocks_built.rpt
puts "cts: before repair, slow setup [format %.1f [worst_slack -max -scene slow]] ps, fast hold [format %.1f [worst_slack -min -scene fast]] ps"

# Repair setup and hold at both corners
# The scan enable is freed so that hold repair also pads the scan paths, which only the shift mode times.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 0
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Legalize the new cells with their padding, and join them to the supplies
detailed_placement
check_placement -verbose
global_connect

# Report clocks and timing at both corners
estimate_parasitics -placement
report_clock_arrivals $reports_dir/cts_clocks.rpt
set timing $reports_dir/cts_timing.rpt
foreach corner {slow fast} {
    puts "cts: $corner setup [format %.1f [worst_slack -max -scene $corner]] ps, tns [format %.1f [total_negative_slack -max -scene $corner]] ps,\
        hold [format %.1f [worst_slack -min -scene $corner]] ps"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing

# Write the design
write_db $results_dir/cts.odb
write_def $results_dir/cts.def
