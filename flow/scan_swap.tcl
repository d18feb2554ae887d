# Scan flop swap

# Name the scan twin of a master, or nothing
# A twin has the same drive and flavour, so DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L.
proc scan_twin_name {master_name} {
    if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavour
    }
    return ""
}

# Swap the flops of the block
# A flop is a cell whose CLK pin has clock use and that gives no gated clock (GCLK). The twin's QN, CLK and D take
# the flop's nets, SE takes scan_en, and SI stays open until the chains are stitched.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set clock_pin [$master findMTerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getSigType] ne "CLOCK" || [$master findMTerm GCLK] ne "NULL"} {
            continue
        }
        set twin_name [scan_twin_name [$master getName]]
        if {$twin_name eq ""} {
            lappend refused "[$inst getName] ([$master getName])"
            continue
        }
        set twin [$db findMaster $twin_name]
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    if {[llength $refused]} {
        error "scan swap: [llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
    }
    puts "scan swap: $swapped flops replaced by their scan twins"
}

# Drop a tie cell whose net has no load left
proc drop_unloaded_tie {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# Put the test enable of every clock gate on scan_en
# Synthesis ties the test enable of the gates that it infers low, which would stop their registers in shift.
proc enable_clock_gates_in_shift {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            continue
        }
        set test_pin [$inst findITerm SE]
        if {$test_pin eq "NULL"} {
            continue
        }
        set net [$test_pin getNet]
        if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
            continue
        }
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr moved
        if {$net ne "NULL"} {
            drop_unloaded_tie $net
        }
    }
    puts "scan swap: $moved clock gates moved onto scan_en"
}
