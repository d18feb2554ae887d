# Constraints read back at one corner

# Read this corner's cells, the abstracts and the routed design
set corner $::env(READBACK_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
define_corners $corner

# Read the sequential cells through run-time copies without the clock gates' conditional arc
# Each clock gate has a falling clock arc under ENA + !ENA * SE beside its plain arc. With scan_en held at 1 in shift
# the condition is true and the timer drops the plain arc, so the gated flops would launch and capture nothing. The
# condition is no constant in func, so the copies change nothing there.
set copy_dir $::env(READBACK_OUT)_liberty
file mkdir $copy_dir
foreach vt {LVT RVT SLVT} {
    foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        set library_file [glob $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib*]
        if {$group eq "SEQ"} {
            set handle [open $library_file]
            set library_text [read $handle]
            close $handle
            if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $library_text "" library_text]} {
                error "read-back: $library_file has no clock gate arc under ENA + !ENA * SE"
            }
            set library_file $copy_dir/[file tail $library_file]
            set handle [open $library_file w]
            puts -nonewline $handle $library_text
            close $handle
        }
        read_liberty -corner $corner $library_file
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $library_dir/$macro.lib
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(READBACK_DEF)
read_spef -corner $corner $::env(READBACK_SPEF)

# Read the constraints behind the built tree, then the parasitics again for the loads that they set
set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(READBACK_SPEF)

# Write the constraints as the timer holds them
write_sdc -digits 4 $::env(READBACK_OUT).sdc
puts "readback: constraints as read in $::env(READBACK_OUT).sdc"

# Write the worst slack of each path group, setup and hold
set output [open $::env(READBACK_OUT).slack w]
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 1 -format end -digits 3 > $::env(READBACK_OUT).$check.rpt
    set group ""
    set input [open $::env(READBACK_OUT).$check.rpt]
    while {[gets $input line] >= 0} {
        if {[regexp {^\S+ group (.+)$} $line -> group]} {
            continue
        }
        if {$group ne "" && [regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
            puts $output "$check {$group} $slack"
            set group ""
        }
    }
    close $input
}
close $output
puts "readback: worst slack of each group in $::env(READBACK_OUT).slack"

# Write the clock arrival at each reference register, late and early
# The comparison allows a slack to move by the difference of these arrivals between the two files' registers.
set input [open $::env(READBACK_OUT).sdc]
set written [read $input]
close $input
set output [open $::env(READBACK_OUT).latency w]
foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $written]] {
    regexp {\{([^\}]*)\}} $name -> pin_name
    set pin [get_pins $pin_name]
    puts $output "{$pin_name} [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $output
puts "readback: clock arrival at the reference registers in $::env(READBACK_OUT).latency"
