# Metal-only ECO database

# Read the spliced layout
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(ECO_DIR)/routed.def
set results_dir $::env(ECO_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir
source [file dirname [info script]]/../common.tcl

# Hold the spares, used or not, and their ties
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "finish: $held spare and tie cells held"

# Check the placement and the antennas
check_placement -verbose
set antennas [check_antennas -report_file $reports_dir/$::env(ECO_NAME)_antennas.rpt]
puts "finish: antenna violations $antennas"
if {$antennas} {
    error "finish: $antennas antenna violations"
}

# Write the database, DEF and netlist
write_stage $::env(ECO_NAME)
