# Timing model of one corner in a wrapper, for the port comparison

# Read the model
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
define_corners $corner
read_liberty -corner $corner $views_dir/voq_slice_$corner.lib

# Write a wrapper with the block's ports around one instance of the model
set input [open $views_dir/voq_slice.v]
set declarations {}
set connections {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations " $direction $range$name;"
        lappend connections "    .$name\($name\)"
    } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
        break
    }
}
close $input
set wrapper $views_dir/model_wrapper_$corner.v
set output [open $wrapper w]
puts $output "module voq_slice_wrapper ([join [lmap connection $connections {lindex [regexp -inline {\((\w+)\)} $connection] 1}] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  voq_slice u_block (\n[join $connections ",\n"]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design voq_slice_wrapper

# Read the model's constraints without the SRAM derates, whose cells it hides
# The model's delays carry no derate, so the chip's 5% on every cell applies to them as here.
set input [open $::env(VIEWS_MODEL_SDC)]
set constraints {}
foreach line [split [read $input] "\n"] {
    if {![regexp {sram_cells} $line]} {
        lappend constraints $line
    }
}
close $input
set model_sdc $views_dir/model_wrapper_$corner.sdc
set output [open $model_sdc w]
puts $output [join $constraints "\n"]
close $output
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Report the model's slack at the compared ports
source [file dirname [info script]]/handoff_ports.tcl
write_port_slacks $views_dir/ports_model_$corner.txt
puts "views: $corner port slacks of the model in $views_dir/ports_model_$corner.txt"
