# Routing of chosen nets with every other wire held

# Read the placed design from its DEF
# The router keeps no wire of a routed net that it was not asked for, so every other net becomes a special net with
# its own shapes, which the router treats as fixed metal. Read from a database, this conversion stops the router.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set work_dir $::env(HELD_DIR)
file mkdir $work_dir

# Read the nets to route
set route_nets [dict create]
set names_file [open $::env(HELD_NETS)]
foreach name [split [read $names_file] \n] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "held route: no net $name"
    }
    dict set route_nets [$net getName] $net
}
close $names_file
puts "held route: [dict size $route_nets] nets to route"

# Turn a routed net into a special net of the same shapes
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set iterator [odb::new_dbWireShapeItr]
    set count 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set tech_via [$shape getTechVia]
            if {$tech_via ne "NULL"} {
                odb::dbSBox_create $swire $tech_via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::delete_dbWireShapeItr $iterator
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

# Hold every other routed net
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
puts "held route: $held nets held as $shapes fixed shapes"

# Remove the old wires of the nets to route
dict for {name net} $route_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Probe every open output of the instances under a prefix
# The open outputs of each group of instances (names that share their first two words, such as spare_g07) are joined
# in pairs by probe nets, which the router routes with the others, so that the routed nets leave every such output a
# way in. A pin that it can't reach stops it with the instance's name. The probes are not written back.
if {[info exists ::env(HELD_PROBE_PREFIX)] && $::env(HELD_PROBE_PREFIX) ne ""} {
    set outputs [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $::env(HELD_PROBE_PREFIX)* $name]} {
            continue
        }
        set group [join [lrange [split $name _] 0 1] _]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
                dict lappend outputs $group $iterm
            }
        }
    }

    # Join each group's outputs in pairs, the odd one on the group's last probe
    set probes 0
    set probed 0
    dict for {group iterms} $outputs {
        for {set index 0} {$index < [llength $iterms]} {incr index 2} {
            set pair [lrange $iterms $index [expr {$index + 1}]]
            if {[llength $pair] == 2 || $index == 0} {
                set probe [odb::dbNet_create $block [[[lindex $pair 0] getInst] getName]_probe]
                incr probes
            }
            foreach iterm $pair {
                $iterm connect $probe
                incr probed
            }
        }
    }
    puts "held route: probing $probed open outputs with $probes nets"
}

# Route on the layers that the change may use
set_routing_layers -signal $::env(HELD_LAYERS)
source $platform_dir/setRC.tcl
global_route -verbose
detailed_route -output_drc $work_dir/held_route_drc.rpt -bottom_routing_layer [lindex [split $::env(HELD_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(HELD_LAYERS) -] 1] -verbose 1

# Check every routed net and the markers
set unrouted {}
dict for {name net} $route_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "held route: [llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}
drt::check_drc -output_file $work_dir/held_route_markers.rpt
set file [open $work_dir/held_route_markers.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "held route: design rule markers after routing $markers"
if {$markers} {
    error "held route: $markers design rule markers, see $work_dir/held_route_markers.rpt"
}

# Write the routed nets for the splice
write_def $work_dir/held_route.def
puts "held route: wrote $work_dir/held_route.def"

