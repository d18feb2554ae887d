# VOQ buffer steering slice, functional ECO 1 on release 1.1
include = "signoff/voq_slice-eco1.limits.toml"
name = "voq_slice-eco1"
design = "design_eco1.json"

# The tables below repeat those of signoff/voq_slice_recovery.toml where the ECO keeps them. Including that file is refused, because it
# names the base's layout.

# ECO folder; a candidate built elsewhere is judged with -D eco1=FOLDER
[vars]
eco1 = "build/eco1"

# Synthesis of the patched RTL, and the ECO's layout
[files]
synth = "build/eco1/synth/voq_slice.v"
def = "$eco1/eco1.def"
gds = "$eco1/eco1.gds"

# Start from recovery_4 as make rebuilds it
[frozen]
start = "build/recovery/recovery.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
# The ECO's own cells (eco1_*), its 27 registers of READ_WAIT_LIMIT under their RTL names, the cells whose logic it
# changes (the changed end points, and the registers behind a clock gate with a new enable), the scan flops whose chain
# input now comes from a new register, and the cells that the change leaves without loads, which it removes. The list
# is written by eco/eco1/frozen_except.py from the ECO's plan (make eco1-except) and checked by this table on
# every run.
except = [
    'eco1_*', 'u_cfg_sync.copy\[65\]$_SDFF_PP0_', 'u_cfg_sync.copy\[66\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[67\]$_SDFF_PP0_', 'u_cfg_sync.copy\[68\]$_SDFF_PP0_', 'u_cfg_sync.copy\[69\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[70\]$_SDFF_PP0_', 'u_cfg_sync.copy\[71\]$_SDFF_PP1_', 'u_cfg_sync.copy\[72\]$_SDFF_PP0_',
    'u_cfg_sync.copy\[73\]$_SDFF_PP1_', 'u_cfg_sync.fab_view\[65\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[66\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[67\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[68\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[69\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[70\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[71\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[72\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[73\]$_DFFE_PP_', 'u_cfg_sync.reply\[65\]$_DFF_P_', 'u_cfg_sync.reply\[66\]$_DFF_P_',
    'u_cfg_sync.reply\[67\]$_DFF_P_', 'u_cfg_sync.reply\[68\]$_DFF_P_', 'u_cfg_sync.reply\[69\]$_DFF_P_',
    'u_cfg_sync.reply\[70\]$_DFF_P_', 'u_cfg_sync.reply\[71\]$_DFF_P_', 'u_cfg_sync.reply\[72\]$_DFF_P_',
    'u_cfg_sync.reply\[73\]$_DFF_P_', 'ahb_hrdata\[0\]', 'ahb_hrdata\[10\]', 'ahb_hrdata\[11\]', 'ahb_hrdata\[12\]',
    'ahb_hrdata\[13\]', 'ahb_hrdata\[14\]', 'ahb_hrdata\[15\]', 'ahb_hrdata\[16\]', 'ahb_hrdata\[17\]',
    'ahb_hrdata\[18\]', 'ahb_hrdata\[19\]', 'ahb_hrdata\[1\]', 'ahb_hrdata\[20\]', 'ahb_hrdata\[21\]',
    'ahb_hrdata\[22\]', 'ahb_hrdata\[23\]', 'ahb_hrdata\[24\]', 'ahb_hrdata\[25\]', 'ahb_hrdata\[26\]',
    'ahb_hrdata\[27\]', 'ahb_hrdata\[28\]', 'ahb_hrdata\[29\]', 'ahb_hrdata\[2\]', 'ahb_hrdata\[30\]',
    'ahb_hrdata\[31\]', 'ahb_hrdata\[3\]', 'ahb_hrdata\[4\]', 'ahb_hrdata\[5\]', 'ahb_hrdata\[6\]', 'ahb_hrdata\[7\]',
    'ahb_hrdata\[8\]', 'ahb_hrdata\[9\]', 'u_ahb.error_q$_DFFE_PP_', 'u_ahb.held_bad$_DFFE_PP_',
    'u_ahb.ready_q$_DFFE_PP_', 'u_ahb.state\[1\]$_DFFE_PP_', 'u_ahb.state\[2\]$_DFFE_PP_',
    'u_cfg_sync.backup\[0\]$_DFFE_PP_', 'u_cfg_sync.backup\[10\]$_DFFE_PP_', 'u_cfg_sync.backup\[11\]$_DFFE_PP_',
    'u_cfg_sync.backup\[12\]$_DFFE_PP_', 'u_cfg_sync.backup\[13\]$_DFFE_PP_', 'u_cfg_sync.backup\[14\]$_DFFE_PP_',
    'u_cfg_sync.backup\[15\]$_DFFE_PP_', 'u_cfg_sync.backup\[16\]$_DFFE_PP_', 'u_cfg_sync.backup\[17\]$_DFFE_PP_',
    'u_cfg_sync.backup\[18\]$_DFFE_PP_', 'u_cfg_sync.backup\[1\]$_DFFE_PP_', 'u_cfg_sync.backup\[2\]$_DFFE_PP_',
    'u_cfg_sync.backup\[3\]$_DFFE_PP_', 'u_cfg_sync.backup\[4\]$_DFFE_PP_', 'u_cfg_sync.backup\[5\]$_DFFE_PP_',
    'u_cfg_sync.backup\[6\]$_DFFE_PP_', 'u_cfg_sync.backup\[7\]$_DFFE_PP_', 'u_cfg_sync.backup\[8\]$_DFFE_PP_',
    'u_cfg_sync.backup\[9\]$_DFFE_PP_', 'u_cfg_sync.copy\[64\]$_SDFF_PP0_', 'u_cfg_sync.fab_view\[45\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[46\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[47\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[48\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[49\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[50\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[51\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[52\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[53\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[54\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[55\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[56\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[57\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[58\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[59\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[60\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[61\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[62\]$_DFFE_PP_', 'u_cfg_sync.fab_view\[63\]$_DFFE_PP_',
    'u_cfg_sync.fab_view\[64\]$_DFFE_PP_', 'u_cfg_sync.reply\[64\]$_DFF_P_', 'u_cfg_sync.seed_write$_DFFE_PP_',
    'u_ingress.ing_ready$_SDFF_PP0_', 'u_issue.read_wait\[0\]$_SDFFE_PP0P_', 'u_issue.read_wait\[1\]$_SDFFE_PP0P_',
    'u_issue.read_wait\[2\]$_SDFFE_PP0P_', 'u_issue.read_wait\[3\]$_SDFFE_PP0P_',
    'u_issue.read_wait\[4\]$_SDFFE_PP0P_', 'u_issue.read_wait\[5\]$_SDFFE_PP0P_',
    'u_issue.read_wait\[6\]$_SDFFE_PP0P_', 'u_issue.read_wait\[7\]$_SDFFE_PP0P_',
    'u_issue.read_wait\[8\]$_SDFFE_PP0P_', 'u_regs.cfg_write$_DFFE_PP_', 'u_regs.refused$_DFF_P_', '_28850_',
    '_28857_', '_28860_', '_28861_', '_28863_', '_28865_', '_28866_', '_28867_', '_28869_', '_28870_', '_28871_',
    '_28872_', '_28873_', '_28874_', '_28875_', '_28876_', '_28877_', '_28878_', '_28879_', '_28880_', '_28881_',
    '_28882_', '_28883_', '_28884_', '_28885_', '_28886_', '_28887_', '_28888_', '_28889_', '_28890_', '_28891_',
    '_28892_', '_28893_', '_28894_', '_28895_', '_28896_', '_28897_', '_28898_', '_28899_', '_28900_', '_28901_',
    '_28902_', '_28903_', '_28904_', '_28905_', '_28906_', '_28907_', '_28908_', '_28909_', '_28910_', '_28911_',
    '_28912_', '_28913_', '_28914_', '_28915_', '_28916_', '_28917_', '_28918_', '_28919_', '_28920_', '_28921_',
    '_28922_', '_28923_', '_28924_', '_28925_', '_28926_', '_28927_', '_28928_', '_33259_', '_33260_', '_33497_',
    '_42496_', '_42498_', '_42499_', '_42500_', '_42501_', '_42502_', '_42506_', '_42507_', '_42508_', '_42509_',
    '_42510_', '_42513_', '_42514_', '_42515_', '_46560_', '_46561_', '_46562_', '_46582_', '_46583_', '_46584_',
    '_46585_', '_46586_', '_46587_', '_46588_', '_47115_', '_47116_', '_47120_', '_47125_', '_47126_', '_47127_',
    '_47128_', '_47129_', '_47501_', '_47503_', '_47504_', '_47508_', '_47509_', '_47628_', '_47629_', '_47630_',
    '_47632_', '_47635_', '_47636_', '_47637_', '_47639_', '_47640_', '_47641_', '_47642_', '_47643_', '_47644_',
    '_47645_', '_47646_', '_47647_', '_47648_', '_47649_', '_47650_', '_47651_', '_47652_', '_47653_', '_47654_',
    '_47655_', '_47656_', '_47657_', '_47658_', '_47659_', '_47660_', '_47661_', '_47662_', '_47663_', '_47664_',
    '_47665_', '_47666_', '_47667_', '_47668_', '_47669_', '_47670_', '_47671_', '_47672_', '_47673_', 'rebuffer2805',
    'rebuffer5616', 'rebuffer5618', 'rebuffer6861', 'rebuffer6862', 'rebuffer6863', 'rebuffer6864'
]
reason = "ECO 1 adds READ_WAIT_LIMIT's logic and registers, rewires the end points whose logic the patch changes and the scan chain inputs beside the new registers, and removes the cells that it leaves without loads; every other cell of recovery_4 keeps its master, place, logic and clock"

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
# the M9 straps of its rail under it. Generated by flow/bumps.tcl from build/pnr/final.odb (make bumps). ECO 1 keeps
# route_9's outline and grid, so the same points feed it.
sources.VDD = [["M9", 14.400, 12.500], ["M9", 14.400, 62.500], ["M9", 14.400, 112.500], ["M9", 55.360, 12.500], ["M9", 65.600, 12.500], ["M9", 55.360, 62.500], ["M9", 65.600, 62.500], ["M9", 55.360, 112.500], ["M9", 65.600, 112.500], ["M9", 106.560, 12.500], ["M9", 116.800, 12.500], ["M9", 106.560, 62.500], ["M9", 116.800, 62.500], ["M9", 106.560, 112.500], ["M9", 116.800, 112.500], ["M9", 157.760, 12.500], ["M9", 168.000, 12.500], ["M9", 157.760, 62.500], ["M9", 168.000, 62.500], ["M9", 157.760, 112.500], ["M9", 168.000, 112.500], ["M9", 208.960, 12.500], ["M9", 219.200, 12.500], ["M9", 208.960, 62.500], ["M9", 219.200, 62.500], ["M9", 208.960, 112.500], ["M9", 219.200, 112.500]]
sources.VSS = [["M9", 29.760, 37.500], ["M9", 40.000, 37.500], ["M9", 29.760, 87.500], ["M9", 40.000, 87.500], ["M9", 29.760, 137.500], ["M9", 40.000, 137.500], ["M9", 80.960, 37.500], ["M9", 91.200, 37.500], ["M9", 80.960, 87.500], ["M9", 91.200, 87.500], ["M9", 80.960, 137.500], ["M9", 91.200, 137.500], ["M9", 132.160, 37.500], ["M9", 142.400, 37.500], ["M9", 132.160, 87.500], ["M9", 142.400, 87.500], ["M9", 132.160, 137.500], ["M9", 142.400, 137.500], ["M9", 183.360, 37.500], ["M9", 193.600, 37.500], ["M9", 183.360, 87.500], ["M9", 193.600, 87.500], ["M9", 183.360, 137.500], ["M9", 193.600, 137.500]]

# Goals of ECO 1
# Workload power at TT: release 1.1's goal, which the ECO keeps
[[goal]]
figure = "power_mw"
max = 54.67

# Layout change of the ECO: no standing cell moves or changes its master
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Cells added: the patched synthesis's cones of the changed end points (223 to 235 cells), the 27 registers, the two
# clock gates of the view's new field and a few repair buffers
[[goal]]
figure = "cells_added"
max = 300

# Hand-off abstract and timing models of the ECO database, rebuilt by make views-eco1 (make views-eco1-update
# renews the committed copies)
[[rebuilt]]
committed = "views/eco1/voq_slice.lef"
built = "$eco1/views/voq_slice.lef"

[[rebuilt]]
committed = "views/eco1/voq_slice_slow.lib"
built = "$eco1/views/voq_slice_slow.lib"

[[rebuilt]]
committed = "views/eco1/voq_slice_fast.lib"
built = "$eco1/views/voq_slice_fast.lib"
