# Port slacks for the timing model comparison

# Ports of every interface, inputs and outputs, at both ends of the buses
set compared_ports {
    ing_valid ing_data[0] ing_data[511] ing_ready
    req_valid req_seq[0] req_ready[0]
    egr0_valid egr1_data[0] egr3_data[511] egr2_credit
    ctl_cmd_valid ctl_cmd_addr[0] ctl_wdata[0] ctl_wdata[511] ctl_rtn_valid ctl_rtn_data[0] ctl_cmd_credit ctl_ref_bank[0]
    ahb_haddr[2] ahb_hwdata[0] ahb_hrdata[0] ahb_hreadyout
    scan_in[0] scan_in[16] scan_out[0]
}

# Write the worst setup and hold slack through each compared port, one line each
# A port with no timed path gets the word none, which the comparison counts as a miss.
proc write_port_slacks {path} {
    global compared_ports
    set output [open $path w]
    foreach name $compared_ports {
        set port [get_ports $name]
        if {$port eq ""} {
            error "views: no port $name"
        }
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text [list report_checks $side $port -path_delay $delay -digits 2 -format end]
            set slack none
            foreach line [split $text "\n"] {
                if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival value]} {
                    set slack $value
                }
            }
            puts $output "$name $direction $check $slack"
        }
    }
    close $output
}
