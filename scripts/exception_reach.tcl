# Timing exception reach in one mode

# Report a failure and stop
proc fail {text} {
    puts "exception reach: FAIL, $text"
    exit 1
}

# Check the inputs
foreach name {EXCEPTIONS_MODE EXCEPTIONS_SDC EXCEPTIONS_DEF EXCEPTIONS_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(EXCEPTIONS_MODE)
set sdc_file $::env(EXCEPTIONS_SDC)
foreach file [list $sdc_file $::env(EXCEPTIONS_DEF)] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

# Split the constraints into commands
# Each command keeps its first line and the comment block of its step, which ends at a blank line.
set handle [open $sdc_file]
set lines [split [read $handle] \n]
close $handle
set commands {}
set comment {}
set text ""
set number 0
foreach line $lines {
    incr number
    if {$text eq ""} {
        set trimmed [string trim $line]
        if {$trimmed eq ""} {
            set comment {}
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            lappend comment [string trim [string range $trimmed 1 end]]
            continue
        }
        set first $number
        set text $line
    } else {
        append text \n $line
    }
    if {[regexp {(^|[^\\])(\\\\)*\\$} $text] || ![info complete $text]} {
        continue
    }
    lappend commands [list $first $text $comment]
    set text ""
}
if {$text ne ""} {
    fail "$sdc_file:$first: the command never ends"
}

# Classify every command by name
# Anything outside these lists stops the run, because an unknown command could cut or move paths unseen. A command of
# another class that holds an exception or listed command in its words would hide it, so that stops the run too.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set listed_commands {set_case_analysis set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc
    set_clock_sense set_sense}
set other_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_timing_derate set_driving_cell set_load set_max_transition set_max_capacitance set_max_fanout
    set_input_delay set_output_delay set_input_transition}
set tcl_commands {set source}
set hidden_pattern "(^|\[\\s\\\[;\])([join [concat $exception_commands $listed_commands] |])(\\s|\$)"
set classes [dict create exception 0 listed 0 constraint 0 tcl 0]
set classified {}
foreach command $commands {
    lassign $command line text comment
    set name [lindex [regexp -inline {^\s*([^\s;]+)} $text] 1]
    if {$name in $exception_commands} {
        set class exception
    } elseif {$name in $listed_commands} {
        set class listed
    } elseif {$name in $other_commands} {
        set class constraint
    } elseif {$name in $tcl_commands} {
        set class tcl
    } else {
        fail "$sdc_file:$line: cannot classify the command $name"
    }
    set rest [string range [string trimleft $text] [string length $name] end]
    if {$class in {constraint tcl} && [regexp $hidden_pattern $rest -> -> found]} {
        fail "$sdc_file:$line: $name holds $found, which this script would not see"
    }
    dict incr classes $class
    lappend classified [list $line $text $comment $name $class]
}
puts "exception reach: $mode, $sdc_file, [llength $commands] commands: [dict get $classes exception] exceptions,\
    [dict get $classes listed] listed, [dict get $classes constraint] other constraints, [dict get $classes tcl] Tcl"

# Read the technology, cells and macros
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner's cells, the sequential ones through run-time copies
# Which endpoints a path reaches does not depend on the corner. Each clock gate has a falling clock arc under the
# condition ENA + !ENA * SE beside its plain arc. With SE held at 1 in shift the condition is true, and the timer then
# drops the plain arc as a default, so only the falling edge passes the gate and the gated flops launch nothing. The
# copies leave that condition out. It is true whenever SE is 1, and in func it is no constant, so nothing else moves.
set library_dir $platform_dir/lib/NLDM
set copy_dir [file rootname $::env(EXCEPTIONS_OUT)]_liberty
file mkdir $copy_dir
foreach vt {LVT RVT SLVT} {
    foreach {group version} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        set library_file [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${version}.lib*]
        if {$group eq "SEQ"} {
            set handle [open $library_file]
            set library_text [read $handle]
            close $handle
            if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $library_text "" library_text]} {
                fail "$library_file has no clock gate arc under ENA + !ENA * SE"
            }
            set library_file $copy_dir/[file tail $library_file]
            set handle [open $library_file w]
            puts -nonewline $handle $library_text
            close $handle
        }
        read_liberty $library_file
    }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $library_dir/$macro.lib
}

# Read the routed layout
# No parasitics are read, because which endpoints a path reaches depends on the netlist, clocks and constants alone.
read_def $::env(EXCEPTIONS_DEF)
puts "exception reach: read $::env(EXCEPTIONS_DEF)"

# Check the objects of an option
proc check_objects {where option objects allowed} {
    foreach object $objects {
        if {![sta::is_object $object]} {
            fail "$where: $option names $object by a bare name, which this script does not resolve"
        }
        set type [sta::object_type $object]
        if {$type ni $allowed} {
            fail "$where: $option holds a $type, which this script does not trace"
        }
    }
}

# Parse the evaluated words of an exception
# Rise and fall forms are refused, because the reach below follows both edges.
proc parse_exception {where name words} {
    set flags [dict get {set_false_path {-setup -hold} set_multicycle_path {-setup -hold -start -end}
        set_max_delay -ignore_clock_latency set_min_delay -ignore_clock_latency} $name]
    set keys {-from -to -through -comment}
    set parsed [dict create name $name setup 0 hold 0 from {} to {} throughs {} value {}]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string is double -strict $word]} {
            if {$name eq "set_false_path" || [dict get $parsed value] ne ""} {
                fail "$where: unexpected value $word"
            }
            dict set parsed value $word
        } elseif {$word in $flags} {
            if {$word in {-setup -hold}} {
                dict set parsed [string range $word 1 end] 1
            }
        } elseif {$word in $keys} {
            incr index
            if {$index >= [llength $words]} {
                fail "$where: $word has no value"
            }
            set objects [lindex $words $index]
            if {$word eq "-comment"} {
                continue
            }
            if {![llength $objects]} {
                fail "$where: $word names nothing"
            }
            if {$word eq "-through"} {
                check_objects $where $word $objects {Pin Port Net Instance}
                dict lappend parsed throughs $objects
            } else {
                check_objects $where $word $objects {Pin Port Instance Clock}
                dict set parsed [string range $word 1 end] [concat [dict get $parsed [string range $word 1 end]] $objects]
            }
        } else {
            fail "$where: the form $word of $name is not supported"
        }
    }
    if {$name ne "set_false_path" && [dict get $parsed value] eq ""} {
        fail "$where: $name has no value"
    }
    if {![llength [dict get $parsed from]] && ![llength [dict get $parsed to]] && ![llength [dict get $parsed throughs]]} {
        fail "$where: $name names no -from, -through or -to, so it covers the whole mode"
    }

    # Name the checks of its paths
    # A setup multicycle moves the hold check of its paths too, so both count.
    switch $name {
        set_max_delay { set sides max }
        set_min_delay { set sides min }
        default {
            set setup_only [expr {[dict get $parsed setup] && ![dict get $parsed hold]}]
            set hold_only [expr {[dict get $parsed hold] && ![dict get $parsed setup]}]
            set sides {}
            if {!$hold_only} {
                lappend sides max
            }
            if {!$setup_only || $name eq "set_multicycle_path"} {
                lappend sides min
            }
        }
    }
    dict set parsed sides $sides
    return $parsed
}

# Read the constraints behind the built tree
# Each command is evaluated at the top level, as read_sdc does, from words that are kept. False paths and clock groups
# are held back until the reach is known, because they remove the paths that the search below has to find.
set ::clock_tree_built 1
set port_clocks [dict create]
set exceptions {}
set listed {}
set held_back {}
foreach entry $classified {
    lassign $entry line text comment name class
    set where $sdc_file:$line
    set rest [string range [string trimleft $text] [string length $name] end]
    if {$class eq "tcl"} {
        if {$name eq "source"} {
            set sourced [lindex $rest end]
            if {![file isfile $sourced]} {
                fail "$where: $sourced is missing"
            }
            set handle [open $sourced]
            set source_text [read $handle]
            close $handle
            if {[regexp $hidden_pattern $source_text -> -> found]} {
                fail "$where: $sourced holds $found, which this script would not see"
            }
        }
        if {[catch {uplevel #0 $text} message]} {
            fail "$where: $message"
        }
        continue
    }
    if {[catch {uplevel #0 "list$rest"} words]} {
        fail "$where: $words"
    }
    switch $class {
        constraint {
            if {$name in {set_input_delay set_output_delay}} {
                set clock_index [lsearch -exact $words -clock]
                if {$clock_index < 0} {
                    fail "$where: $name has no -clock"
                }
                set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
                foreach port [lindex $words end] {
                    if {![sta::is_object $port]} {
                        fail "$where: $name names $port by a bare name, which this script does not resolve"
                    }
                    set clock [lindex $words $clock_index+1]
                    if {[sta::is_object $clock]} {
                        set clock [get_name $clock]
                    }
                    dict lappend port_clocks $direction,[get_full_name $port] $clock
                }
            }
        }
        listed {
            set names {}
            foreach word $words {
                foreach object $word {
                    lappend names [expr {[sta::is_object $object] ? [get_full_name $object] : $object}]
                }
            }
            lappend listed [list $line $name [join $names " "] [lindex $comment 0]]
            if {$name eq "set_clock_groups"} {
                lappend held_back [list $where $name $words]
                continue
            }
        }
        exception {
            set parsed [parse_exception $where $name $words]
            dict set parsed line $line
            dict set parsed text [regsub -all {\s*\\\n\s*} $text " "]
            dict set parsed section [lindex $comment 0]
            lappend exceptions $parsed
            if {$name eq "set_false_path"} {
                lappend held_back [list $where $name $words]
                continue
            }
        }
    }
    if {[catch {uplevel #0 [list $name {*}$words]} message]} {
        fail "$where: $message"
    }
}

# Time the mode as sign-off does
# Clocks are propagated, with on-chip variation and recovery, removal and gating checks.
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "exception reach: constraints read, [llength $exceptions] exceptions, [llength $held_back] held back"

# Find the endpoints of the paths between some points
# The path search takes -from, -through and -to as a filter that the timer matches exactly as it matches an
# exception's own points, so one search per check with the exception's points returns every endpoint that has at least
# one path under the exception, one path each. Unconstrained paths come back too, so that a path that meets no check
# (from an input without an input delay, say) is seen and kept apart. Each endpoint gets its worst path's start, launch
# and capture clocks, and whether a check times it.
proc reached {side from throughs to} {
    set options [list -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -unconstrained]
    if {[llength $from]} {
        lappend options -from $from
    }
    foreach through $throughs {
        lappend options -through $through
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set found [dict create]
    foreach end [find_timing_paths {*}$options] {
        set pin [get_full_name [$end pin]]
        set checked [expr {![$end is_unconstrained]}]
        if {[dict exists $found $pin] && [lindex [dict get $found $pin] 3] >= $checked} {
            continue
        }
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        dict set found $pin [list [get_full_name [get_property $end startpoint]] \
            [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}] \
            [expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_name $capture]}] $checked]
    }
    return $found
}

# Keep the objects of one side that belong to core_clk
# A path counts as inside core_clk when core_clk launches it, at a register or at an input whose input delay refers to
# core_clk, and captures it, at a register or macro check or at an output whose output delay refers to core_clk. An
# input without an input delay launches no clock's path. Pins and cells are kept on the capture side, where the
# capture clock of each path is checked afterwards, and refused on the launch side, where no register clock is looked up.
set main_clock core_clk
proc main_clock_objects {where objects direction} {
    upvar #0 port_clocks port_clocks main_clock main_clock
    if {![llength $objects]} {
        return [get_clocks $main_clock]
    }
    set kept {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock {
                if {[get_name $object] eq $main_clock} {
                    lappend kept $object
                }
            }
            Port {
                set key $direction,[get_full_name $object]
                if {[dict exists $port_clocks $key] && $main_clock in [dict get $port_clocks $key]} {
                    lappend kept $object
                }
            }
            default {
                if {$direction eq "input"} {
                    fail "$where: -from names a pin or cell, whose launch clock this script does not look up"
                }
                lappend kept $object
            }
        }
    }
    return $kept
}

# Describe an endpoint pin
# The scan enable value is the timer's own, from the case analysis, so a scan input shown with SE at 0 is deselected.
proc endpoint_note {pin_name} {
    if {![string match */* $pin_name]} {
        return "output port"
    }
    set pin [get_pins $pin_name]
    set cell [get_cells -of_objects $pin]
    set note "[get_property $pin lib_pin_name] of [get_property $cell ref_name]"
    set enable [get_pins -quiet [get_full_name $cell]/SE]
    if {[llength $enable]} {
        append note ", SE at [sta::pin_sim_logic_value $enable]"
    }
    return $note
}

# Find each exception's endpoints and those inside core_clk
# An endpoint counts as timed when a checked path under the exception reaches it, and as unchecked when only paths that
# meet no check do. An exception that matches no path at all stops the run.
set out [open $::env(EXCEPTIONS_OUT) w]
puts $out "mode\t$mode"
puts $out "sdc\t$sdc_file"
set reach_total 0
set reaches [dict create]
foreach exception $exceptions {
    set line [dict get $exception line]
    set where $sdc_file:$line
    set from [dict get $exception from]
    set throughs [dict get $exception throughs]
    set to [dict get $exception to]
    set checked [dict create]
    set unchecked [dict create]
    foreach side [dict get $exception sides] {
        dict for {pin facts} [reached $side $from $throughs $to] {
            if {[lindex $facts 3]} {
                dict set checked $pin 1
            } else {
                dict set unchecked $pin 1
            }
        }
    }
    foreach pin [dict keys $checked] {
        dict unset unchecked $pin
    }
    if {![dict size $checked] && ![dict size $unchecked]} {
        fail "$where: [dict get $exception text] matches no path"
    }
    set main_from [main_clock_objects $where $from input]
    set main_to [main_clock_objects $where $to output]
    set inside [dict create]
    if {[llength $main_from] && [llength $main_to]} {
        foreach side [dict get $exception sides] {
            dict for {pin facts} [reached $side $main_from $throughs $main_to] {
                lassign $facts start launch capture
                if {$launch eq $main_clock && $capture eq $main_clock} {
                    dict set inside $pin [list $start [endpoint_note $pin]]
                }
            }
        }
    }
    puts $out [join [list exception $line [dict get $exception name] [join [dict get $exception sides] ,] \
        [dict size $checked] [dict size $unchecked] [dict size $inside] [dict get $exception section] \
        [dict get $exception text]] \t]
    foreach pin [lsort [dict keys $checked]] {
        puts $out "reach\t$line\t$pin\tchecked\t[endpoint_note $pin]"
    }
    foreach pin [lsort [dict keys $unchecked]] {
        puts $out "reach\t$line\t$pin\tunchecked\t[endpoint_note $pin]"
    }
    foreach pin [lsort [dict keys $inside]] {
        puts $out [join [list inside $line $pin {*}[dict get $inside $pin]] \t]
    }
    puts "exception reach: $mode line $line [dict get $exception name], [dict size $checked] timed endpoints,\
        [dict size $unchecked] reached by unchecked paths only, [dict size $inside] inside $main_clock"
    incr reach_total [dict size $checked]
    dict set reaches $line $checked
}

# List case analysis and clock groups
foreach entry $listed {
    puts $out [join [concat listed $entry] \t]
    puts "exception reach: $mode line [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]"
}

# Count the timed endpoints with every exception in
foreach entry $held_back {
    lassign $entry where name words
    if {[catch {uplevel #0 [list $name {*}$words]} message]} {
        fail "$where: $message"
    }
}
set timed [dict create]
foreach end [find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    dict set timed [get_full_name [$end pin]] 1
}
if {![dict size $timed]} {
    fail "the timer found no timed endpoint"
}
puts $out "timed_endpoints\t[dict size $timed]"

# Count reached endpoints left untimed
dict for {line endpoints} $reaches {
    set untimed 0
    foreach pin [dict keys $endpoints] {
        if {![dict exists $timed $pin]} {
            incr untimed
        }
    }
    puts $out "untimed\t$line\t$untimed"
}
close $out
puts "exception reach: $mode, [dict size $timed] timed endpoints, $reach_total reached over [llength $exceptions] exceptions"
puts "exception reach: PASS"
