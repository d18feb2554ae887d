# Hold slack per endpoint at FF

# Check the inputs
foreach name {HOLD_MARGIN_DB HOLD_MARGIN_SOURCE HOLD_MARGIN_OUT FUNC_SDC FLOW_HOME PNR_HOOKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold margin: FAIL, $name is not set"
    }
}
set database $::env(HOLD_MARGIN_DB)
set source $::env(HOLD_MARGIN_SOURCE)
set out_dir $::env(HOLD_MARGIN_OUT)
if {![file isfile $database]} {
    error "hold margin: FAIL, database $database is missing"
}
if {$source ne "extraction" && ![file isfile $source]} {
    error "hold margin: FAIL, parasitics $source are missing"
}
file mkdir $out_dir
set script_dir [file dirname [info script]]
set flow_dir [file normalize [file join $script_dir .. flow]]

# Keep the SRAM view copies and the repair constraints in this session's folder
# Two sessions run side by side, and the flow's scripts write both files under PNR_DIR.
set ::env(PNR_DIR) $out_dir

# Read the database and constraints as the ECO does
source $flow_dir/corners.tcl
read_db $database
set ::clock_tree_built 1
source $flow_dir/scan_hold.tcl
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "hold margin: database $database, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Check sign-off's parasitics against the database before reading them
# Every signal net with a routed wire must have its own D_NET, and every D_NET must name a net of this layout and
# connect the same pins.
if {$source ne "extraction"} {
    set nets_file $out_dir/nets.txt
    set file [open $nets_file w]
    puts $file "# design [$block getName]"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wired [expr {[$net getWire] ne "NULL" ? "wired" : "unwired"}]
        set terminals [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend terminals {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        puts $file "[$net getName]\t$wired\t[join $terminals { }]"
    }
    close $file
    puts "hold margin: checking $source against the nets of the database"
    if {[catch {exec python3 $script_dir/hold_margin.py check-spef --nets $nets_file --spef $source} text]} {
        puts $text
        error "hold margin: FAIL, $source does not annotate this layout"
    }
    puts $text
}

# Take the parasitics
if {$source eq "extraction"} {
    source $::env(PNR_HOOKS)
    extract_for_timing $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set label "the flow's extraction"
} else {
    read_spef -corner fast $source
    set label "$source"
}

# Give the class of an endpoint from its pin and the start of its worst path
proc endpoint_class {pin start} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[string match fakeram7* $ref]} {
        return "SRAM input, window macros"
    }
    if {[string match fakeregfile* $ref]} {
        return "SRAM input, retry macros"
    }
    if {[string match ICG* $ref]} {
        return "clock gate enable"
    }
    set start_port [$start is_top_level_port]
    switch -- $pin_name {
        SI {
            return [expr {$start_port ? "scan input from scan_in" : "scan input from a flop"}]
        }
        SE {
            return "scan enable"
        }
        D {
            if {$start_port} {
                return "port register"
            }
            if {[string match fake* [get_property [get_cells -of_objects $start] ref_name]]} {
                return "SRAM output to register"
            }
            return "register to register"
        }
    }
    return "other pin $pin_name"
}

# Tell whether a hold cell serves the endpoint, directly or through other repair cells
# Hold repair names its buffers hold*, and may size a port or setup repair buffer to a hold cell (HB*).
set repair_pattern {^(hold|rebuffer|split|load_slew|wire|max_cap|fanout|port_buffer|eco_port_buffer)[0-9]*$}
proc served_by_hold_cell {pin} {
    if {[$pin is_top_level_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp $::repair_pattern [$driver getName]]} {
            return 0
        }
        if {[string match hold* [$driver getName]] || [string match HB* [[$driver getMaster] getName]]} {
            return 1
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return 0
}

# Write the worst FF hold path of every endpoint in both modes
# The flow's hold repair frees scan_en and checks hold from scan_in. The functional mode puts back the constraints as
# they stand, scan_en at 0 and no hold check from scan_in.
set table [open $out_dir/slacks.tsv w]
puts $table "# FF hold slack per endpoint, written by scripts/hold_margin.tcl on $database with $label"
puts $table "mode\tendpoint\tclass\tserved\tstartpoint\tslack_ps"
foreach mode {scan_free func} {
    if {$mode eq "scan_free"} {
        unset_case_analysis [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
        set_false_path -hold -from [get_ports {scan_in[*]}]
    }
    set worst [worst_slack -min -scene fast]
    if {$worst eq ""} {
        error "hold margin: FAIL, no hold path at FF in $mode mode"
    }
    set paths [find_timing_paths -path_delay min -scene fast -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {![llength $paths]} {
        error "hold margin: FAIL, no hold path found at FF in $mode mode"
    }
    set count 0
    foreach path $paths {
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        set class [endpoint_class $end $start]
        puts $table [format "%s\t%s\t%s\t%d\t%s\t%.3f" $mode [get_full_name $end] $class [served_by_hold_cell $end] \
            [get_full_name $start] [get_property $path slack]]
        incr count
    }
    puts [format "hold margin: %s mode, %d endpoints, worst FF hold %.2f ps with %s" $mode $count $worst $label]
}
close $table
puts "hold margin: PASS, slacks in $out_dir/slacks.tsv"
