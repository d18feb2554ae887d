# Slews of a routed database at the slow corner

# Read the slow cells alone, so that each slew is the slow corner's
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
define_corners slow
foreach vt {LVT RVT SLVT} {
    foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty -corner slow [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${version}.lib*]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner slow $library_dir/$macro.lib
}
read_db $::env(SLEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Take the parasitics from the source named
set source $::env(SLEWS_SOURCE)
switch -glob $source {
    extraction {
        source $::env(PNR_HOOKS)
        extract_for_timing $platform_dir/rcx_patterns.rules
    }
    placement {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    global_routing {
        source $platform_dir/setRC.tcl
        source [file dirname [info script]]/../flow/clock_layers.tcl
        set_clock_trunk_layers
        global_route -congestion_iterations 50
        estimate_parasitics -global_routing
    }
    *.spef {
        read_spef $source
    }
    default {
        puts "extraction slews: FAIL, unknown source $source"
        exit 1
    }
}

# Write the slew of every driver and load pin of each signal net, and each net's capacitance at its driver
set out [open $::env(SLEWS_TSV) w]
set count 0
foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        set master [get_property [get_cells -of_objects $driver] ref_name]
        puts $out "[get_full_name $net]\t$master\tnet\t[get_property $net capacitance]"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        puts $out "[get_full_name $pin]\t$master\t[get_property $pin direction]\t$slew"
        incr count
    }
}
foreach port [get_ports *] {
    set slew [get_property $port slew_max]
    if {$slew ne "" && $slew ne "INF"} {
        puts $out "[get_full_name $port]\tport\t[get_property $port direction]\t$slew"
        incr count
    }
}
close $out
puts "extraction slews: $count pins from $source in $::env(SLEWS_TSV)"
puts "extraction slews: worst setup [format %.1f [worst_slack -max]] ps, [sta::max_slew_violation_count] slew violations"
