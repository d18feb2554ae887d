# VOQ buffer steering slice, release 1.1 recovery ECO
include = "signoff/voq_slice.limits.toml"
name = "voq_slice-recovery"
design = "design.json"

# The tables below repeat those of signoff/voq_slice.toml. Including that file is refused, because its files.def and
# files.gds name the release's layout and an including file can't set them again.

# ECO folder; a candidate built elsewhere is judged with -D recovery=FOLDER
[vars]
recovery = "build/recovery"

# Release netlist of synthesis, and the ECO's layout
[files]
synth = "build/synth/voq_slice.v"
def = "$recovery/recovery.def"
gds = "$recovery/recovery.gds"

# Start from route_9 as make rebuilds it
# The ECO removes the hold buffers (hold<N>) that the swapped flops no longer need and reroutes their joined nets. Every
# other cell of route_9 keeps its place. The clock gates ICG*_SL are swapped to RVT in place, the same cell of another
# threshold, so they are named for the clock tree.
[frozen]
start = "build/pnr/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = [
    'hold*',
    'clockgate$_5', 'clockgate$_6', 'clockgate$_7', 'clockgate$_8', 'clockgate$_9', 'clockgate$_10', 'clockgate$_11',
    'clockgate$_12', 'clockgate$_13', 'clockgate$_14', 'clockgate$_15', 'clockgate$_16', 'clockgate$_17',
    'clockgate$_18', 'clockgate$_19', 'clockgate$_20', 'clockgate$_21', 'clockgate$_22', 'clockgate$_23',
    'clockgate$_24', 'clockgate$_25', 'clockgate$_26', 'clockgate$_31', 'clockgate$_32', 'clockgate$_36',
    'clockgate$_37', 'clockgate$_45', 'clockgate$_47', 'clockgate$_48', 'clockgate$_50', 'clockgate$_54',
    'clockgate$_57', 'clockgate$_59', 'clockgate$_61', 'clockgate$_62', 'clockgate$_63', 'clockgate$_65',
    'clockgate$_66', 'clockgate$_68', 'clockgate$_69', 'clockgate$_71', 'clockgate$_72', 'clockgate$_73',
    'u_cfg_sync.u_copy_gate.u_icg', 'u_cfg_sync.u_reply_gate.u_icg', 'u_cfg_sync.u_view_gate.u_icg',
    'u_cnt_sync.u_data_gate.u_icg', 'u_ctl_port.u_wdata_gate.u_icg', 'u_ingress.g_entry\[0\].u_entry_gate.u_icg',
    'u_ingress.g_entry\[1\].u_entry_gate.u_icg', 'u_ingress.g_entry\[2\].u_entry_gate.u_icg',
    'u_ingress.g_entry\[3\].u_entry_gate.u_icg', 'u_issue.u_command_gate.u_icg', 'u_request.u_port_gate.u_icg',
    'u_request.u_read_gate.u_icg', 'u_retry.g_list\[0\].u_head_gate.u_icg', 'u_retry.g_list\[1\].u_head_gate.u_icg',
    'u_retry.g_list\[2\].u_head_gate.u_icg', 'u_retry.g_list\[3\].u_head_gate.u_icg',
    'u_retry.g_list\[4\].u_head_gate.u_icg', 'u_retry.g_list\[12\].u_head_gate.u_icg',
    'u_retry.g_list\[13\].u_head_gate.u_icg', 'u_retry.g_list\[14\].u_head_gate.u_icg',
    'u_retry.g_list\[18\].u_head_gate.u_icg', 'u_retry.g_list\[19\].u_head_gate.u_icg',
    'u_retry.g_list\[23\].u_head_gate.u_icg', 'u_retry.g_list\[27\].u_head_gate.u_icg',
    'u_retry.g_list\[28\].u_head_gate.u_icg', 'u_retry.g_list\[29\].u_head_gate.u_icg',
    'u_retry.g_list\[30\].u_head_gate.u_icg', 'u_retry.g_list\[31\].u_head_gate.u_icg',
    'u_window_0.u_data_hi.u_clock_gate.u_icg', 'u_window_0.u_egress_gate.u_icg',
    'u_window_1.u_data_hi.u_clock_gate.u_icg', 'u_window_1.u_egress_gate.u_icg',
    'u_window_2.u_data_hi.u_clock_gate.u_icg', 'u_window_2.u_data_lo.u_clock_gate.u_icg',
    'u_window_2.u_egress_gate.u_icg', 'u_window_3.u_data_hi.u_clock_gate.u_icg',
    'u_window_3.u_data_lo.u_clock_gate.u_icg'
]
reason = "hold buffers that the RVT flops no longer need are removed, and the clock gates are swapped from SLVT to RVT in place"

[[mode]]
name = "func"
sdc = ["constraints/voq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice_shift.sdc"]

# The kit ships an empty stub for this SRAM, so simulation takes the project's model.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# The kit's model of this register file has the wrong ports, so simulation takes the project's model.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.q"]
reason = "the synchronized core reset, taken into the fabric domain by two-flop synchronizers for the core-in-reset status"

# Data held behind the handshakes, listed ahead of the synchronizers that share a source
[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.fab_view"]
to = ["u_cfg_sync.copy"]
reason = "configuration view, held while the request is up, loaded into the core copy through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.fetch", "u_cfg_sync.seed_write"]
to = ["u_cfg_sync.core_fetch", "u_cfg_sync.core_seed"]
reason = "kind of request, held while the request is up and loaded when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.reply"]
to = ["u_cfg_sync.fab_view"]
reason = "reply to a fetch, held until the next request and loaded into the view through a clock gate that the synchronized acknowledge opens"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.refused", "u_cfg_sync.reply_valid"]
to = ["u_cfg_sync.refused_seen", "u_cfg_sync.fetched_valid"]
reason = "answer of the core, held until the next request and loaded when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_cnt_sync.index"]
to = ["u_cnt_sync.select"]
reason = "counter index, held while the request is up and loaded when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cnt_sync.snapshot"]
to = ["u_cnt_sync.fab_read_data"]
reason = "counter snapshot, held while the acknowledge is up and loaded into the read data through a clock gate that the synchronized acknowledge opens"

# Handshake bits
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.ack", "u_cfg_sync.armed", "u_cfg_sync.copy_valid", "u_cfg_sync.idle_q", "u_cnt_sync.request", "u_cnt_sync.ack", "u_cnt_sync.armed"]
reason = "request, acknowledge and status bits of the configuration and counter handshakes, each into a two-flop synchronizer"

# Register bits that the AHB-Lite slave ignores
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave tells transfers by HTRANS[1] alone, and no register field reaches above bit 18 of HWDATA"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
# Bumps of the chip over the block: a 16 um bump of each rail every 50 um, VSS offset by 25 um in x and y, each feeding
# the M9 straps of its rail under it. Generated by flow/bumps.tcl from build/pnr/final.odb (make bumps). The ECO keeps
# route_9's outline and grid, so the same points feed it.
sources.VDD = [["M9", 14.400, 12.500], ["M9", 14.400, 62.500], ["M9", 14.400, 112.500], ["M9", 55.360, 12.500], ["M9", 65.600, 12.500], ["M9", 55.360, 62.500], ["M9", 65.600, 62.500], ["M9", 55.360, 112.500], ["M9", 65.600, 112.500], ["M9", 106.560, 12.500], ["M9", 116.800, 12.500], ["M9", 106.560, 62.500], ["M9", 116.800, 62.500], ["M9", 106.560, 112.500], ["M9", 116.800, 112.500], ["M9", 157.760, 12.500], ["M9", 168.000, 12.500], ["M9", 157.760, 62.500], ["M9", 168.000, 62.500], ["M9", 157.760, 112.500], ["M9", 168.000, 112.500], ["M9", 208.960, 12.500], ["M9", 219.200, 12.500], ["M9", 208.960, 62.500], ["M9", 219.200, 62.500], ["M9", 208.960, 112.500], ["M9", 219.200, 112.500]]
sources.VSS = [["M9", 29.760, 37.500], ["M9", 40.000, 37.500], ["M9", 29.760, 87.500], ["M9", 40.000, 87.500], ["M9", 29.760, 137.500], ["M9", 40.000, 137.500], ["M9", 80.960, 37.500], ["M9", 91.200, 37.500], ["M9", 80.960, 87.500], ["M9", 91.200, 87.500], ["M9", 80.960, 137.500], ["M9", 91.200, 137.500], ["M9", 132.160, 37.500], ["M9", 142.400, 37.500], ["M9", 132.160, 87.500], ["M9", 142.400, 87.500], ["M9", 132.160, 137.500], ["M9", 142.400, 137.500], ["M9", 183.360, 37.500], ["M9", 193.600, 37.500], ["M9", 183.360, 87.500], ["M9", 193.600, 87.500], ["M9", 183.360, 137.500], ["M9", 193.600, 137.500]]

# Release 1.1 targets
# The standard cells' leakage at SS (0.362 mW in release 1.0.1, at most 0.200 mW) is no figure of sign-off's, which
# gives power at TT only, so the project's own power baseline measures it.

# Workload power at TT with the SRAMs' fixed 35 mW: release 1.0.1's 55.08 mW less 0.41 mW of standard-cell power
[[goal]]
figure = "power_mw"
max = 54.67

# Standard cells' power: the total less the macros' Liberty power and fixed 35 mW, release 1.0.1's 13.91 mW less 0.41 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.50

# Placed cells: release 1.0.1's 44,078 less 3,078, which the removed hold buffers must give
[[goal]]
figure = "placed_cells"
max = 41000

# Standard-cell area: release 1.0.1's 6,458.0 um2 less 158 um2
[[goal]]
figure = "cell_area_um2"
max = 6300

# Setup slack at SS in both modes: release 1.0.1's 91.8 ps may fall to 20 ps, kept beyond the 28 ps uncertainty
# because the SRAM views are typical only
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# Hold slack at FF in both modes: release 1.0.1's 9.5 ps may fall to 0, the bar itself
[[goal]]
figure = "hold_slack_ns"
min = 0

# Hand-off abstract and timing models of the ECO database, rebuilt by make views-recovery (make views-recovery-update
# renews the committed copies)
[[rebuilt]]
committed = "views/recovery/voq_slice.lef"
built = "$recovery/views/voq_slice.lef"

[[rebuilt]]
committed = "views/recovery/voq_slice_slow.lib"
built = "$recovery/views/voq_slice_slow.lib"

[[rebuilt]]
committed = "views/recovery/voq_slice_fast.lib"
built = "$recovery/views/voq_slice_fast.lib"
