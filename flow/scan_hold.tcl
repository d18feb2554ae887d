# Functional constraints with the scan inputs' hold check

# Write a copy of the functional constraints without the hold exception on the scan inputs, for the repair sessions
# The shift mode checks hold from scan_in against the mean clock arrival, which is what the functional mode checks
# once that exception is gone. With the copy, one hold repair pads the scan inputs for both modes.
set sdc_file [open $::env(FUNC_SDC)]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set kept_lines {}
set dropped_lines 0
foreach line $sdc_lines {
    if {[string trim $line] eq {set_false_path -hold -from [get_ports {scan_in[*]}]}} {
        incr dropped_lines
        continue
    }
    lappend kept_lines $line
}
if {$dropped_lines != 1} {
    error "scan hold: expected one hold exception on scan_in in $::env(FUNC_SDC), found $dropped_lines"
}
set repair_sdc $::env(PNR_DIR)/repair_func.sdc
set sdc_file [open $repair_sdc w]
puts -nonewline $sdc_file [join $kept_lines \n]
close $sdc_file
set ::env(FUNC_SDC) $repair_sdc
puts "scan hold: constraints of $repair_sdc keep the hold check of the scan inputs"

# Name the hold cells, which only hold repair may use
# The library's delay cells are weak drivers, barred with the other xp cells, but a hold fix wants delay for its area:
# HB1xp67 is 0.216 um wide against 0.27 for BUFx2. Each repair stage frees them around its hold repair alone.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
