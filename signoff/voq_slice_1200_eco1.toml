# VOQ buffer steering slice, functional ECO 1 on the 1.2 GHz grade
include = "signoff/voq_slice-1200-eco1.limits.toml"
name = "voq_slice-1200-eco1"
design = "design_1200_eco1.json"

# The tables below repeat those of signoff/voq_slice_1200.toml where the ECO keeps them. Including that file is refused, because it
# names the base's layout.

# ECO folder; a candidate built elsewhere is judged with -D eco1=FOLDER
[vars]
eco1 = "build/1200/eco1"

# Synthesis of the patched RTL, and the ECO's layout
[files]
synth = "build/1200/eco1/synth/voq_slice.v"
def = "$eco1/eco1.def"
gds = "$eco1/eco1.gds"

# Start from grade_3 as make rebuilds it
[frozen]
start = "build/1200/pnr/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
# The ECO's own cells (eco1_*), its 27 registers of READ_WAIT_LIMIT under their RTL names, the cells whose logic it
# changes (the changed end points, and the registers behind a clock gate with a new enable), the scan flops whose chain
# input now comes from a new register, and the cells that the change leaves without loads, which it removes. The list
# is written by eco/eco1/frozen_except.py from the ECO's plan (make GRADE=1200 eco1-except) and checked by this table on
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
    'u_issue.read_wait\[8\]$_SDFFE_PP0P_', 'u_regs.cfg_write$_DFFE_PP_', 'u_regs.refused$_DFF_P_', '_28595_',
    '_28601_', '_28605_', '_28606_', '_28607_', '_28609_', '_28610_', '_28611_', '_28612_', '_28613_', '_28614_',
    '_28615_', '_28616_', '_28617_', '_28618_', '_28619_', '_28620_', '_28621_', '_28623_', '_28624_', '_28625_',
    '_28626_', '_28627_', '_28628_', '_28629_', '_28630_', '_28631_', '_28632_', '_28633_', '_28634_', '_28635_',
    '_28636_', '_28637_', '_28638_', '_28639_', '_28640_', '_28641_', '_28642_', '_28643_', '_28644_', '_28645_',
    '_28646_', '_28647_', '_28648_', '_28649_', '_28650_', '_28651_', '_28652_', '_28653_', '_28654_', '_28655_',
    '_28656_', '_28657_', '_28658_', '_28659_', '_28660_', '_28661_', '_28662_', '_28663_', '_28664_', '_28665_',
    '_28666_', '_28667_', '_28668_', '_28669_', '_28670_', '_28671_', '_33011_', '_33012_', '_33062_', '_33255_',
    '_33256_', '_33257_', '_33258_', '_41921_', '_41923_', '_41924_', '_41925_', '_41926_', '_41927_', '_41931_',
    '_41933_', '_41934_', '_41935_', '_41936_', '_41937_', '_41938_', '_41939_', '_45970_', '_45971_', '_45972_',
    '_45992_', '_45993_', '_45994_', '_45995_', '_46514_', '_46515_', '_46519_', '_46523_', '_46524_', '_46526_',
    '_46527_', '_46528_', '_46907_', '_46908_', '_46914_', '_47029_', '_47030_', '_47031_', '_47032_', '_47033_',
    '_47034_', '_47035_', '_47038_', '_47040_', '_47041_', '_47042_', '_47043_', '_47044_', '_47045_', '_47046_',
    '_47047_', '_47048_', '_47049_', '_47050_', '_47051_', '_47052_', '_47053_', '_47054_', '_47055_', '_47056_',
    '_47057_', '_47058_', '_47059_', '_47060_', '_47061_', '_47062_', '_47063_', '_47065_', '_47066_', '_47067_',
    '_47068_', '_47069_', '_47070_', '_47071_', '_47072_', '_47073_', '_47074_', '_47075_', '_47076_', 'rebuffer2939',
    'rebuffer2942', 'rebuffer5846', 'rebuffer5847', 'rebuffer5940', 'rebuffer5941', 'rebuffer6635', 'rebuffer6636',
    'rebuffer6637', 'rebuffer6638', 'rebuffer6639', 'rebuffer6640', 'rebuffer6641', 'rebuffer6642', 'rebuffer6643',
    'rebuffer6644', 'rebuffer6645', 'rebuffer6646', 'rebuffer6647', 'rebuffer6648', 'rebuffer6649', 'rebuffer6650',
    'rebuffer6653', 'rebuffer6654', 'rebuffer6659', 'rebuffer6660', 'rebuffer7015', 'rebuffer7288', 'rebuffer7319',
    'rebuffer9248', 'rebuffer9249', 'remap10288'
]
reason = "ECO 1 adds READ_WAIT_LIMIT's logic and registers, rewires the end points whose logic the patch changes and the scan chain inputs beside the new registers, and removes the cells that it leaves without loads; every other cell of grade_3 keeps its master, place, logic and clock"

[[mode]]
name = "func"
sdc = ["constraints/voq_slice_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice_1200_shift.sdc"]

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
# the M9 straps of its rail under it. Generated by flow/bumps.tcl from build/pnr/final.odb (make bumps). grade_3 and ECO 1
# keep route_9's outline and power grid, so the same points feed it.
sources.VDD = [["M9", 14.400, 12.500], ["M9", 14.400, 62.500], ["M9", 14.400, 112.500], ["M9", 55.360, 12.500], ["M9", 65.600, 12.500], ["M9", 55.360, 62.500], ["M9", 65.600, 62.500], ["M9", 55.360, 112.500], ["M9", 65.600, 112.500], ["M9", 106.560, 12.500], ["M9", 116.800, 12.500], ["M9", 106.560, 62.500], ["M9", 116.800, 62.500], ["M9", 106.560, 112.500], ["M9", 116.800, 112.500], ["M9", 157.760, 12.500], ["M9", 168.000, 12.500], ["M9", 157.760, 62.500], ["M9", 168.000, 62.500], ["M9", 157.760, 112.500], ["M9", 168.000, 112.500], ["M9", 208.960, 12.500], ["M9", 219.200, 12.500], ["M9", 208.960, 62.500], ["M9", 219.200, 62.500], ["M9", 208.960, 112.500], ["M9", 219.200, 112.500]]
sources.VSS = [["M9", 29.760, 37.500], ["M9", 40.000, 37.500], ["M9", 29.760, 87.500], ["M9", 40.000, 87.500], ["M9", 29.760, 137.500], ["M9", 40.000, 137.500], ["M9", 80.960, 37.500], ["M9", 91.200, 37.500], ["M9", 80.960, 87.500], ["M9", 91.200, 87.500], ["M9", 80.960, 137.500], ["M9", 91.200, 137.500], ["M9", 132.160, 37.500], ["M9", 142.400, 37.500], ["M9", 132.160, 87.500], ["M9", 142.400, 87.500], ["M9", 132.160, 137.500], ["M9", 142.400, 137.500], ["M9", 183.360, 37.500], ["M9", 193.600, 37.500], ["M9", 183.360, 87.500], ["M9", 193.600, 87.500], ["M9", 183.360, 137.500], ["M9", 193.600, 137.500]]

# Goals of ECO 1
# Workload power at TT: the grade's goal, which the ECO keeps
[[goal]]
figure = "power_mw"
max = 64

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

# Hand-off abstract and timing models of the ECO database, rebuilt by make GRADE=1200 views-eco1 (make GRADE=1200 views-eco1-update
# renews the committed copies)
[[rebuilt]]
committed = "views/1200_eco1/voq_slice.lef"
built = "$eco1/views/voq_slice.lef"

[[rebuilt]]
committed = "views/1200_eco1/voq_slice_slow.lib"
built = "$eco1/views/voq_slice_slow.lib"

[[rebuilt]]
committed = "views/1200_eco1/voq_slice_fast.lib"
built = "$eco1/views/voq_slice_fast.lib"
