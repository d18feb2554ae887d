#!/usr/bin/env python3
"""List the windows that a sign-off DRC run judged, with the box of the metal in each, in um"""
import argparse
import glob
import re
import sys

import klayout.db as db


def windows_of(run_folder):
    folder = run_folder.rstrip("/") + "/drc"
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
    return boxes


# With --grid, place each window at its centre on a grid of the die and count the distinct grid windows judged
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with its drc folder")
    parser.add_argument("--grid", nargs=4, type=float, metavar=("WIDTH_UM", "HEIGHT_UM", "COLUMNS", "ROWS"),
                        help="die size and the grid of its windows, to count the distinct windows over all runs")
    args = parser.parse_args()
    judged = set()
    for run in args.runs:
        boxes = windows_of(run)
        if not args.grid:
            continue
        width, height, columns, rows = args.grid
        added = 0
        for box in boxes:
            x = (box.left + box.right) / 2
            y = (box.bottom + box.top) / 2
            if not (0 <= x <= width and 0 <= y <= height):
                sys.exit(f"drc windows: FAIL, a window of {run} has its centre ({x:.1f}, {y:.1f}) off the die")
            cell = (min(int(x / (width / columns)), int(columns) - 1), min(int(y / (height / rows)), int(rows) - 1))
            if cell not in judged:
                judged.add(cell)
                added += 1
        print(f"drc windows: {run} adds {added}, {len(judged)} of {int(columns * rows)} judged so far")


main()
