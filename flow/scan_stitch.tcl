# Scan chain stitching by location

# Find the clock port that reaches a clock pin through gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the flop or input port that drives a net through buffers and inverters
proc data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return [list flop [$inst getName]]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 4} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Order flops into chains of one clock
# The flops are cut into bands of equal count from south to north. A chain runs east along the lower half of its band
# and back west along the upper half, so it starts and ends near the scan pins on the west edge.
proc order_chains {flops count} {
    set sorted [lsort -real -index 2 $flops]
    set total [llength $sorted]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set lower [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -real -decreasing -index 1 [lrange $band $half end]]
        set order {}
        foreach flop [concat $lower $upper] {
            lappend order [lindex $flop 0]
        }
        lappend chains $order
    }
    return $chains
}

# Take a net off a port and remove the buffers and tie cells that only fed it
proc free_output_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next "NULL"
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the chains and write their lists
proc stitch_scan_chains {core_chains fab_chains list_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the scan flops by clock and find first synchronizer stages
    set flops [dict create core_clk {} fab_clk {}]
    set domain [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $flops $clock]} {
            error "scan: [$inst getName] is clocked from '$clock', neither core_clk nor fab_clk"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $clock [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        dict set domain [$inst getName] $clock
    }
    set first_stages [dict create]
    dict for {name clock} $domain {
        lassign [data_source [[[$block findInst $name] findITerm D] getNet]] kind source
        if {($kind eq "port" && [string match *rst_n $source]) ||
            ($kind eq "flop" && [dict get $domain $source] ne $clock)} {
            dict set first_stages $name 1
        }
    }
    puts "scan: [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops fab_clk]] fab_clk flops,\
        [dict size $first_stages] first synchronizer stages"

    # Order the chains, moving the last flop that is no first synchronizer stage to the end of each
    set chains {}
    foreach chain [order_chains [dict get $flops core_clk] $core_chains] {
        lappend chains core_clk $chain
    }
    foreach chain [order_chains [dict get $flops fab_clk] $fab_chains] {
        lappend chains fab_clk $chain
    }
    set index 0
    set list_text "# chain clock scan_in scan_out flops; each flop passes QN to the next SI, so the chain inverts per flop\n"
    foreach {clock chain} $chains {
        set last [expr {[llength $chain] - 1}]
        if {[dict exists $first_stages [lindex $chain $last]]} {
            set ending $last
            while {$ending > 0 && [dict exists $first_stages [lindex $chain $ending]]} {
                incr ending -1
            }
            set chain [concat [lreplace $chain $ending $ending] [list [lindex $chain $ending]]]
        }

        # Join scan_in, the flops and scan_out
        # Every flop passes QN to the next one's SI, so a chain inverts once per flop.
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach name $chain {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_scan"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        free_output_port $scan_out
        $scan_out connect $net

        append list_text "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]\n"
        foreach name $chain {
            append list_text "  $name\n"
        }
        puts "scan: chain $index on $clock, [llength $chain] flops"
        incr index
    }
    set file [open $list_file w]
    puts -nonewline $file $list_text
    close $file
}
