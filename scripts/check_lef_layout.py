#!/usr/bin/env python3
"""Check the abstract's upper obstructions and pins against the layout"""
import argparse
import sys

import klayout.db as db

from check_lef import read_lef

# GDS layers of the kit's M6 to M9, drawing and pin
# M6 and M7 are open on the reserved stripes, and M9 holds only the supply pins, so these are the layers where the
# abstract could leave the block's metal uncovered.
GDS_LAYERS = {
    "M6": ((60, 0), (60, 251)),
    "M7": ((70, 0), (70, 251)),
    "M8": ((80, 0), (80, 251)),
    "M9": ((90, 0), (90, 251)),
}


def say(text):
    print(f"check lef layout: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--top", default="voq_slice")
    args = parser.parse_args()

    # Read the abstract and the layout
    (width, height), pins, obstructions, design_rule_width = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise ValueError(f"{args.gds} has no cell {args.top}")
    say(f"{args.gds}: cell {args.top}, database unit {layout.dbu} um")

    # Find the layout's metal that no obstruction or pin of its layer covers
    problems = 0
    for layer, sources in GDS_LAYERS.items():
        metal = db.Region()
        for number, datatype in sources:
            index = layout.find_layer(number, datatype)
            if index is not None:
                metal += db.Region(top.begin_shapes_rec(index))
        if metal.is_empty():
            raise ValueError(f"{args.gds} holds no {layer} metal, so the check has nothing to judge")
        covered = db.Region()
        for box in obstructions.get(layer, []):
            covered.insert(db.DBox(*box).to_itype(layout.dbu))
        for pin in pins.values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    covered.insert(db.DBox(*box).to_itype(layout.dbu))
        outside = (metal - covered).merged()
        if outside.is_empty():
            say(f"{layer}: all {metal.count()} shapes lie under the abstract's obstructions and pins")
            continue
        problems += outside.count()
        pieces = sorted((polygon.bbox() for polygon in outside.each()), key=lambda box: (box.left, box.bottom))
        for box in pieces[:5]:
            say(f"FAIL {layer} metal at {box.to_dtype(layout.dbu)} um lies outside the abstract's obstructions")
        say(f"FAIL {layer}: {outside.count()} pieces of metal outside the obstructions")
    if problems:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        say(f"FAIL, the check could not run: {error}")
        sys.exit(1)
