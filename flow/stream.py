# Stream the final layout to GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
top_name = os.environ.get("STREAM_TOP", "voq_slice")

# Take the layer map from the platform's technology, with the LEF files named in full
# The technology's own LEF path counts from the DEF's folder, and a DEF streamed from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram7_64x256", "fakeregfile_128x64")]
config.macro_resolution_mode = 2
config.dbu = 0.00025
print(f"stream: reading {def_path} with {len(config.lef_files)} LEF files")

# Read the routed design; cells stay as empty references until their layouts arrive
layout = pya.Layout()
layout.dbu = 0.00025
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: FAIL, the DEF has no cell {top_name}")

# Fill the cell references from the kit's cell layouts
used = {layout.cell(index).name for index in top.each_child_cell()}
cell_options = pya.LoadLayoutOptions()
for vt in ("L", "R", "SL"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    layout.read(path, cell_options)
    print(f"stream: read {os.path.basename(path)}")

# Drop the kit's cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# Keep the SRAM macros as empty cells
# The kit has no layout for either macro, so both stay black boxes of their LEF size, as the sign-off checks expect.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if cell.name.startswith("fake"):
            cell.ghost_cell = False
            print(f"stream: {cell.name} kept as an empty macro")
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"stream: FAIL, no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# Write the stream with the design as its only top cell
if len(layout.top_cells()) != 1:
    sys.exit(f"stream: FAIL, {len(layout.top_cells())} top cells")
layout.write(gds_path)
print(f"stream: wrote {gds_path}, {len(used)} cells under {top_name}, {layout.cells()} cells in all")
