# Incremental route of a metal-only ECO

# Read the connected database with the flow's layer rules and reserved stripes
set eco_dir [file dirname [info script]]
set flow_dir [file join $eco_dir .. .. flow]
set results_dir $::env(ECO_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source $::env(PNR_HOOKS)
read_db $results_dir/connected.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $flow_dir/stripes.tcl
source $flow_dir/rules.tcl
source $flow_dir/clock_layers.tcl
source $eco_dir/../common.tcl
set block [ord::get_db_block]

# Mark the changed nets for the router, without their old wires
# The router takes up a net whose pins change between its marks, so each net is taken off one pin and put back. Nets
# at a marker that it leaves are routed anew by route_changes, on M2 to M7 like every signal net, so no base layer and
# none of V7, M8, V8 and M9 changes.
global_route -start_incremental
set count 0
set names_file [open $results_dir/changed_nets.txt]
foreach name [split [read $names_file] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
    }
    incr count
}
close $names_file
puts "route: $count changed nets marked for routing"

# Route them and the nets of any marker left
route_changes $::env(ECO_NAME)
write_def $results_dir/routed.def
puts "route: wrote $results_dir/routed.def"
