# Routing of every signal net anew on the connected spare database
# The placement, the cells and the power grid stay as they are. The wires of every signal and clock net are removed
# and routed again along new global routes with the settings of the slice's own route, so that the changed nets find
# room anywhere on their layers instead of among held wires.

# Read the connected design from its DEF, with both corners and the constraints, since the router weighs nets by slack
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. .. flow]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $::env(PNR_HOOKS)
source $flow_dir/corners.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(FULL_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Weigh the AHB ports' paths as shift mode does
# In shift mode every functional port path has one core_clk period from the port, with no port delay
# (constraints/voq_slice_shift.sdc). For the AHB-Lite ports that is tighter than their fab_clk budget in func mode, so
# the route's view takes it; for the other ports func mode's budget is the tighter one.
set shift_period [get_property [get_clocks core_clk] period]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay 0 -clock fab_clk $ahb_inputs
set_output_delay 0 -clock fab_clk $ahb_outputs
set_max_delay $shift_period -ignore_clock_latency -from $ahb_inputs
set_max_delay $shift_period -ignore_clock_latency -to $ahb_outputs
puts "full route: AHB-Lite port paths weighed at $shift_period ps, as in shift mode"
set work_dir $::env(FULL_DIR)
file mkdir $work_dir
set ::reports_dir $work_dir
source $eco_dir/../common.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_layers.tcl
source $platform_dir/setRC.tcl

# Remove the wires of every net that is not a supply net, or with FULL_NETS only those of the nets that it lists
set only [dict create]
if {[info exists ::env(FULL_NETS)] && $::env(FULL_NETS) ne ""} {
    set names_file [open $::env(FULL_NETS)]
    foreach name [split [read $names_file] \n] {
        if {$name ne ""} {
            dict set only $name 1
        }
    }
    close $names_file
    puts "full route: only the wires of [dict size $only] listed nets are removed"
}
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict size $only] && ![dict exists $only [$net getName]]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "full route: wires of $removed nets removed"

# Route with the slice's own settings (flow/groute.tcl and flow/droute.tcl): M2 to M5 lose 10% of their capacity to
# pin access and rails, M6 and M7 keep their free tracks, and the clock trunks are held to M6 and M7
foreach layer {M2 M3 M4 M5} {
    set_global_routing_layer_adjustment $layer 0.10
}
set_clock_trunk_layers
global_route -congestion_iterations 50 -congestion_report_file $work_dir/full_route_congestion.rpt -verbose
# Nets of little setup slack in either mode (FULL_FIRST) that keep their wires are held under dont_touch, so that the
# router routes the others around them and leaves their wires as they are
set held {}
if {[info exists ::env(FULL_FIRST)] && $::env(FULL_FIRST) ne ""} {
    set names_file [open $::env(FULL_FIRST)]
    foreach name [split [read $names_file] \n] {
        if {$name eq "" || [dict exists $only $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    close $names_file
    puts "full route: [llength $held] routed nets of little slack held as they are"
}
detailed_route -output_drc $work_dir/full_route_drc.rpt -verbose 1
set markers [mend_route_markers]
puts "full route: markers left after routing $markers"

# Route the nets of any marker left anew, up to three times
for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
    drt::check_drc -output_file $work_dir/full_route_markers_$round.rpt
    set nets [nets_of_markers $work_dir/full_route_markers_$round.rpt]
    if {![llength $nets]} {
        error "full route: $markers markers left, but none names a signal net"
    }
    puts "full route: round $round, routing [llength $nets] nets of the markers anew"
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $work_dir/full_route_drc_$round.rpt -verbose 1
    set markers [mend_route_markers]
    puts "full route: round $round, markers left after routing $markers"
}

foreach net $held {
    $net setDoNotTouch 0
}

# Check that every net with two or more pins is routed, and the markers
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "full route: [llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}
drt::check_drc -output_file $work_dir/full_route_markers.rpt
set markers [marker_count $work_dir/full_route_markers.rpt]
puts "full route: design rule markers after routing $markers"
if {$markers} {
    error "full route: $markers design rule markers, see $work_dir/full_route_markers.rpt"
}
write_def $work_dir/full_route.def
