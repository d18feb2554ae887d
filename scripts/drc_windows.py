#!/usr/bin/env python3
"""List the windows that a sign-off DRC run judged, with the box of the metal in each, in um"""
import glob
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_windows.py SIGNOFF_RUN_FOLDER")
    folder = sys.argv[1].rstrip("/") + "/drc"
    windows = sorted(glob.glob(folder + "/window*.gds"), key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not windows:
        sys.exit(f"drc windows: FAIL, no window GDS in {folder}")

    # Print each window's box
    boxes = []
    for path in windows:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc windows: FAIL, {path} has {len(tops)} top cells")

        # Take the box of the via cuts, since rails, straps and long wires run past the window
        region = db.Region()
        for via in (21, 25, 35, 45, 55, 65, 75, 85):
            index = layout.find_layer(via, 0)
            if index is not None:
                region += db.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"drc windows: FAIL, {path} holds no via cut")
        box = region.bbox().to_dtype(layout.dbu)
        boxes.append(box)
        number = re.search(r"window(\d+)\.gds$", path).group(1)
        print(f"window {number}: ({box.left:.1f}, {box.bottom:.1f}) to ({box.right:.1f}, {box.top:.1f}) um")
    print(f"drc windows: {len(boxes)} windows in {folder}")


main()
