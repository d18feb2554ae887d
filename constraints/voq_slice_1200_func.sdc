# Functional mode constraints of the 1.2 GHz grade, in ps and fF
# The 1.06 GHz slice's constraints at a core_clk period of 833 ps. Each port budget keeps its share of the period
# (specification, Speed grades): 380, 420 and 470 ps of 943 become 336, 371 and 415 ps of 833. The AHB-Lite port keeps
# its fabric clock budget, and every bound of one core period becomes 833 ps.

# Create the core clock
create_clock -name core_clk -period 833 [get_ports core_clk]

# Create the fabric clock
create_clock -name fab_clk -period 4000 [get_ports fab_clk]

# Set clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros
# Both macros have typical views only, so their delays carry 10% in both directions at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 10 [all_outputs]

# Limit the slew at the output pins
# The outputs cross the channel to their partners, so repair must buffer their long wires rather than pass a slow edge.
set_max_transition 200 [all_outputs]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Ingress write port
set ingress_inputs [get_ports {ing_valid ing_qid[*] ing_seq[*] ing_data[*]}]
set_input_delay {*}$core_outside -max 336 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 336 [get_ports ing_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_ready]

# Egress request port
set request_inputs [get_ports {req_valid req_qid[*] req_seq[*] req_port[*]}]
set_input_delay {*}$core_outside -max 336 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 336 [get_ports {req_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready[*]}]

# Egress data ports 0 to 3
set egress_inputs [get_ports {egr0_credit egr1_credit egr2_credit egr3_credit}]
set egress_outputs [get_ports {egr*_valid egr*_data[*]}]
set_input_delay {*}$core_outside -max 371 $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max 371 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Controller command, write data, return and refresh
set controller_inputs [get_ports {ctl_cmd_credit ctl_rtn_* ctl_ref_*}]
set controller_outputs [get_ports {ctl_cmd_valid ctl_cmd_write ctl_cmd_bank[*] ctl_cmd_addr[*] ctl_cmd_tag[*] ctl_wdata[*]}]
set_input_delay {*}$core_outside -max 415 $controller_inputs
set_input_delay {*}$core_outside -min 0 $controller_inputs
set_output_delay {*}$core_outside -max 415 $controller_outputs
set_output_delay {*}$core_outside -min 0 $controller_outputs

# AHB-Lite slave on the fabric clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_outside -max 2000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 2000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan chains
# The specification gives the scan pins no budget in this mode, where scan_en holds the chains still. They are bounded by
# one core period instead, with no hold check. The zero port delays only give that bound a start and an end.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_input_delay {*}$fab_outside 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_outside 0 [get_ports {scan_out[16]}]
set_max_delay 833 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 833 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# Both resets are asynchronous at the pins and end at their own two-flop synchronizers, so they get a bound of one core
# period in place of a budget, and no hold check. The zero input delay only gives that bound a start.
set reset_inputs [get_ports {core_rst_n fab_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between the core and fabric clocks
# The clocks are asynchronous. Every path between them ends at a synchronizer or at data held behind the handshake, so it
# is bounded by one core period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
