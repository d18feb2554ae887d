# Setup slack at the drivers of the routed nets that a spare plan joins, in one mode at the slow corner

# Read the base database and time it in the mode
set eco_dir [file dirname [info script]]
source $::env(PNR_HOOKS)
source [file join $eco_dir .. .. flow corners.tcl]
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
source $eco_dir/../common.tcl
extract_for_timing $extraction_rules
set block [ord::get_db_block]

# Write the worst setup slack at each routed net's drivers, in ps, for every routed net of the plan
set nets [dict create]
set plan_file [open $::env(ECO_PLAN)]
foreach line [split [read $plan_file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "spare"} {
        continue
    }
    foreach item [lindex $fields 4] {
        lassign [split $item =] pin reference
        if {$pin ne "Y" && [string match db:* $reference]} {
            dict set nets [string range $reference 3 end] 1
        }
    }
}
close $plan_file
set out [open $::env(SLACK_OUT) w]
puts $out "# net\tsetup slack (ps) at its drivers, $::env(SLACK_MODE) mode, slow corner"
foreach name [lsort [dict keys $nets]] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "net slack: no net $name in $::env(ECO_BASE_DB)"
    }
    set slack 1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
    }
    puts $out "$name\t[format %.1f $slack]"
}
close $out
puts "net slack: [dict size $nets] routed nets of the plan, $::env(SLACK_MODE) mode, into $::env(SLACK_OUT)"

# Write the signal nets whose drivers have under SLACK_CRITICAL_PS of setup slack, which the route keeps in place
set out [open $::env(SLACK_CRITICAL_OUT) w]
set critical 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $value] && $value < $::env(SLACK_CRITICAL_PS)} {
            puts $out [$net getName]
            incr critical
            break
        }
    }
}
close $out
puts "net slack: $critical signal nets with under $::env(SLACK_CRITICAL_PS) ps of setup slack, $::env(SLACK_MODE) mode, into $::env(SLACK_CRITICAL_OUT)"
