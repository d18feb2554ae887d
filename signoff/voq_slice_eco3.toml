# VOQ buffer steering slice, metal-only ECO 3 on the ECO 2 database
include = "signoff/voq_slice-eco2.limits.toml"
name = "voq_slice-eco3"
design = "design_eco3.json"

# ECO 3 keeps the limits of ECO 2, whose database it changes on metal alone. The tables below repeat those of the ECO 2
# configuration, since including that file is refused for naming the ECO 2 database's layout.

# ECO 3 folder; a candidate built elsewhere is judged with -D eco3=FOLDER
[vars]
eco3 = "build/eco3"

# Synthesis of ECO 3's patched RTL, and the ECO's layout
[files]
synth = "build/eco3/synth/voq_slice.v"
def = "$eco3/eco3.def"
gds = "$eco3/eco3.gds"

# Start from the spare database on ECO 1 on recovery_4 as make rebuilds it
[frozen]
# Start from ECO 2 on the spare database of recovery_4 as make rebuilds it
start = "build/eco2/eco2.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree", "logic"]
# Masks that the change leaves alone: the power grid's M8 and M9 with V7 and V8, which carry only supply, and every
# base layer. The changed nets route on M2 to M7 through V1 to V6, and each new V1 carries its M1 enclosure onto a
# pin bar, so M1 changes as in ECO 2.
layers = ["V7", "M8", "V8", "M9"]
# The registers whose logic the ECO changes, written by eco/metal/frozen_except.py from the ECO's plan (make
# eco3-except) and checked by this table on every run; the 159 spares that the ECO uses, 19 of them as buffers, keep
# their master and place
except = [
    'u_cfg_sync.aborted$_DFFE_PP_', 'u_cfg_sync.backup\[0\]$_DFFE_PP_', 'u_cfg_sync.backup\[10\]$_DFFE_PP_',
    'u_cfg_sync.backup\[11\]$_DFFE_PP_', 'u_cfg_sync.backup\[12\]$_DFFE_PP_', 'u_cfg_sync.backup\[13\]$_DFFE_PP_',
    'u_cfg_sync.backup\[14\]$_DFFE_PP_', 'u_cfg_sync.backup\[15\]$_DFFE_PP_', 'u_cfg_sync.backup\[16\]$_DFFE_PP_',
    'u_cfg_sync.backup\[17\]$_DFFE_PP_', 'u_cfg_sync.backup\[18\]$_DFFE_PP_', 'u_cfg_sync.backup\[1\]$_DFFE_PP_',
    'u_cfg_sync.backup\[2\]$_DFFE_PP_', 'u_cfg_sync.backup\[3\]$_DFFE_PP_', 'u_cfg_sync.backup\[4\]$_DFFE_PP_',
    'u_cfg_sync.backup\[5\]$_DFFE_PP_', 'u_cfg_sync.backup\[6\]$_DFFE_PP_', 'u_cfg_sync.backup\[7\]$_DFFE_PP_',
    'u_cfg_sync.backup\[8\]$_DFFE_PP_', 'u_cfg_sync.backup\[9\]$_DFFE_PP_', 'u_cfg_sync.by_write$_DFFE_PP_',
    'u_cfg_sync.copy\[0\]$_SDFF_PP0_', 'u_cfg_sync.copy\[10\]$_SDFF_PP0_', 'u_cfg_sync.copy\[11\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[12\]$_SDFF_PP0_', 'u_cfg_sync.copy\[13\]$_SDFF_PP0_', 'u_cfg_sync.copy\[14\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[15\]$_SDFF_PP1_', 'u_cfg_sync.copy\[16\]$_SDFF_PP0_', 'u_cfg_sync.copy\[17\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[18\]$_SDFF_PP1_', 'u_cfg_sync.copy\[19\]$_SDFF_PP1_', 'u_cfg_sync.copy\[1\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[20\]$_SDFF_PP0_', 'u_cfg_sync.copy\[21\]$_SDFF_PP0_', 'u_cfg_sync.copy\[22\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[23\]$_SDFF_PP0_', 'u_cfg_sync.copy\[24\]$_SDFF_PP1_', 'u_cfg_sync.copy\[25\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[26\]$_SDFF_PP1_', 'u_cfg_sync.copy\[27\]$_SDFF_PP1_', 'u_cfg_sync.copy\[28\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[29\]$_SDFF_PP1_', 'u_cfg_sync.copy\[2\]$_SDFF_PP0_', 'u_cfg_sync.copy\[30\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[31\]$_SDFF_PP1_', 'u_cfg_sync.copy\[32\]$_SDFF_PP1_', 'u_cfg_sync.copy\[33\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[34\]$_SDFF_PP1_', 'u_cfg_sync.copy\[35\]$_SDFF_PP1_', 'u_cfg_sync.copy\[36\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[37\]$_SDFF_PP1_', 'u_cfg_sync.copy\[38\]$_SDFF_PP1_', 'u_cfg_sync.copy\[39\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[3\]$_SDFF_PP1_', 'u_cfg_sync.copy\[40\]$_SDFF_PP1_', 'u_cfg_sync.copy\[41\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[42\]$_SDFF_PP1_', 'u_cfg_sync.copy\[43\]$_SDFF_PP1_', 'u_cfg_sync.copy\[44\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[45\]$_SDFF_PP0_', 'u_cfg_sync.copy\[46\]$_SDFF_PP0_', 'u_cfg_sync.copy\[47\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[48\]$_SDFF_PP0_', 'u_cfg_sync.copy\[49\]$_SDFF_PP0_', 'u_cfg_sync.copy\[4\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[50\]$_SDFF_PP0_', 'u_cfg_sync.copy\[51\]$_SDFF_PP0_', 'u_cfg_sync.copy\[52\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[53\]$_SDFF_PP0_', 'u_cfg_sync.copy\[54\]$_SDFF_PP0_', 'u_cfg_sync.copy\[55\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[56\]$_SDFF_PP0_', 'u_cfg_sync.copy\[57\]$_SDFF_PP0_', 'u_cfg_sync.copy\[58\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[59\]$_SDFF_PP0_', 'u_cfg_sync.copy\[5\]$_SDFF_PP0_', 'u_cfg_sync.copy\[60\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[61\]$_SDFF_PP0_', 'u_cfg_sync.copy\[62\]$_SDFF_PP0_', 'u_cfg_sync.copy\[63\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[64\]$_SDFF_PP0_', 'u_cfg_sync.copy\[65\]$_SDFF_PP0_', 'u_cfg_sync.copy\[66\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[67\]$_SDFF_PP0_', 'u_cfg_sync.copy\[68\]$_SDFF_PP0_', 'u_cfg_sync.copy\[69\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[6\]$_SDFF_PP0_', 'u_cfg_sync.copy\[70\]$_SDFF_PP0_', 'u_cfg_sync.copy\[71\]$_SDFF_PP1_',
    'u_cfg_sync.copy\[72\]$_SDFF_PP0_', 'u_cfg_sync.copy\[73\]$_SDFF_PP1_', 'u_cfg_sync.copy\[7\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[8\]$_SDFF_PP0_', 'u_cfg_sync.copy\[9\]$_SDFF_PP0_', 'u_cfg_sync.copy_valid$_SDFFE_PP0P_',
    'u_cfg_sync.fab_view\[0\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[10\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[11\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[12\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[13\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[14\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[15\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[16\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[17\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[18\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[19\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[1\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[20\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[21\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[22\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[23\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[24\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[25\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[26\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[27\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[28\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[29\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[2\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[30\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[31\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[32\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[33\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[34\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[35\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[36\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[37\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[38\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[39\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[3\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[40\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[41\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[42\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[43\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[44\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[45\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[46\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[47\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[48\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[49\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[4\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[50\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[51\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[52\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[53\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[54\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[55\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[56\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[57\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[58\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[59\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[5\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[60\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[61\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[62\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[63\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[64\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[65\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[66\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[67\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[68\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[69\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[6\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[70\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[71\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[72\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[73\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[7\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[8\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[9\]$_DFFE_PP_', 'u_cfg_sync.fab_write_done$_DFF_P_', 'u_cfg_sync.fab_write_error$_DFF_P_',
    'u_cfg_sync.fetch$_DFFE_PP_', 'u_cfg_sync.refused$_DFFE_PP_', 'u_cfg_sync.request$_DFFE_PP_',
    'u_cfg_sync.seed_write$_DFFE_PP_', 'u_cfg_sync.state\[0\]$_DFFE_PP_', 'u_cfg_sync.state\[1\]$_DFFE_PP_',
    'u_cnt_sync.fab_read_done$_DFF_P_', 'u_cnt_sync.fab_read_error$_DFF_P_', 'u_cnt_sync.index\[0\]$_DFFE_PP_',
    'u_cnt_sync.index\[1\]$_DFFE_PP_', 'u_cnt_sync.index\[2\]$_DFFE_PP_', 'u_cnt_sync.index\[3\]$_DFFE_PP_',
    'u_cnt_sync.request$_DFFE_PP_', 'u_cnt_sync.state\[0\]$_DFFE_PP_', 'u_cnt_sync.state\[1\]$_DFFE_PP_'
]
reason = "ECO 3 frees the inputs of the spares that it uses from their ties and joins them into the logic of the configuration and counter crossings, which changes the logic of the registers listed; every other cell of the ECO 2 database keeps its master, place, logic and clock, and no cell is added, removed, moved or resized"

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
from = ["u_cfg_sync.by_write"]
to = ["u_cfg_sync.refused", "u_cfg_sync.copy_valid", "u_cfg_sync.u_copy_gate.u_icg.ENA"]
reason = "kind of request, held while the request is up and read only in the cycle after the synchronized request is taken, by the refusal, the copy-valid flag and the enable of the copy's clock gate, to refuse a write to a copy that a core reset made invalid"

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
# the M9 straps of its rail under it. Generated by flow/bumps.tcl from build/pnr/final.odb (make bumps). ECO 1, the spare stage, ECO 2 and
# ECO 3 keep route_9's outline and grid, so the same points feed it.
sources.VDD = [["M9", 14.400, 12.500], ["M9", 14.400, 62.500], ["M9", 14.400, 112.500], ["M9", 55.360, 12.500], ["M9", 65.600, 12.500], ["M9", 55.360, 62.500], ["M9", 65.600, 62.500], ["M9", 55.360, 112.500], ["M9", 65.600, 112.500], ["M9", 106.560, 12.500], ["M9", 116.800, 12.500], ["M9", 106.560, 62.500], ["M9", 116.800, 62.500], ["M9", 106.560, 112.500], ["M9", 116.800, 112.500], ["M9", 157.760, 12.500], ["M9", 168.000, 12.500], ["M9", 157.760, 62.500], ["M9", 168.000, 62.500], ["M9", 157.760, 112.500], ["M9", 168.000, 112.500], ["M9", 208.960, 12.500], ["M9", 219.200, 12.500], ["M9", 208.960, 62.500], ["M9", 219.200, 62.500], ["M9", 208.960, 112.500], ["M9", 219.200, 112.500]]
sources.VSS = [["M9", 29.760, 37.500], ["M9", 40.000, 37.500], ["M9", 29.760, 87.500], ["M9", 40.000, 87.500], ["M9", 29.760, 137.500], ["M9", 40.000, 137.500], ["M9", 80.960, 37.500], ["M9", 91.200, 37.500], ["M9", 80.960, 87.500], ["M9", 91.200, 87.500], ["M9", 80.960, 137.500], ["M9", 91.200, 137.500], ["M9", 132.160, 37.500], ["M9", 142.400, 37.500], ["M9", 132.160, 87.500], ["M9", 142.400, 87.500], ["M9", 132.160, 137.500], ["M9", 142.400, 137.500], ["M9", 183.360, 37.500], ["M9", 193.600, 37.500], ["M9", 183.360, 87.500], ["M9", 193.600, 87.500], ["M9", 183.360, 137.500], ["M9", 193.600, 137.500]]

# Goals of ECO 3
# Workload power at TT: the base's goal, which the ECO keeps
[[goal]]
figure = "power_mw"
max = 54.67

# Metal-only: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Hand-off abstract and timing models of the ECO 3 database, rebuilt by make views-eco3 (make
# views-eco3-update renews the committed copies)
[[rebuilt]]
committed = "views/eco3/voq_slice.lef"
built = "$eco3/views/voq_slice.lef"

[[rebuilt]]
committed = "views/eco3/voq_slice_slow.lib"
built = "$eco3/views/voq_slice_slow.lib"

[[rebuilt]]
committed = "views/eco3/voq_slice_fast.lib"
built = "$eco3/views/voq_slice_fast.lib"
