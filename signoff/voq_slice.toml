# VOQ buffer steering slice
include = "signoff/voq_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/voq_slice.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
