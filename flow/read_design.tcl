# Design read-in

# Read the technology, cells and macros
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
source [file dirname [info script]]/liberty.tcl

# Read the netlist
read_verilog $::env(SYNTH_NETLIST)
link_design voq_slice
