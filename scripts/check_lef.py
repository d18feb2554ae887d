#!/usr/bin/env python3
"""Check the hand-off abstract"""
import argparse
import re
import sys
import tomllib

EDGES = ("north", "south", "west", "east")


def say(text):
    print(f"check lef: {text}", flush=True)


# Read the abstract's size, pins and obstructions
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    design_rule_width = {}
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section = "pin"
                pin = {"name": words[1], "use": None, "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
                if section == "obs":
                    obstructions.setdefault(layer, [])
                    if len(words) >= 4 and words[2] == "DESIGNRULEWIDTH":
                        design_rule_width[layer] = float(words[3])
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    obstructions[layer].append(box)
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or obstruction")
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin["name"]:
                section = None
                pin = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions, design_rule_width


# Read the reserved stripe pattern of the flow
def read_stripes(path):
    values = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"\s*set (\w+)\((M\d)\) (.+)$", line)
            if match:
                name, layer, value = match.groups()
                values.setdefault(layer, {})[name] = value.strip().strip("{}").split()
    stripes = {}
    for layer in ("M6", "M7"):
        entry = values.get(layer, {})
        try:
            stripes[layer] = {
                "offset": float(entry["track_offset"][0]),
                "pitch": float(entry["track_pitch"][0]),
                "period": int(entry["stripe_period"][0]),
                "reserved": [int(value) for value in entry["stripe_reserved"]],
            }
        except KeyError as missing:
            raise ValueError(f"{path}: no {missing.args[0]} for {layer}")
    return stripes


# Read the direction, width and spacing of a routing layer from the technology LEF
def read_layer_rules(path, names):
    rules = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1] if words[1] in names and words[1] not in rules else None
                if layer:
                    rules[layer] = {}
            elif layer and len(words) >= 2 and words[0] in ("WIDTH", "SPACING", "DIRECTION") and words[0] not in rules[layer]:
                rules[layer][words[0]] = words[1] if words[0] == "DIRECTION" else float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    for name in names:
        if not {"WIDTH", "SPACING", "DIRECTION"} <= set(rules.get(name, {})):
            raise ValueError(f"{path}: no width, spacing or direction for {name}")
    return rules


# Read the pin plan table of the specification
def read_pin_plan(path):
    with open(path) as document:
        lines = document.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "Pin plan")
    except StopIteration:
        raise ValueError(f"{path}: no section Pin plan")
    rows = []
    for line in lines[start + 2:]:
        if line and not line.startswith(" ") and rows:
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
    if not rows or rows[0][:4] != ["Edge", "Ports", "Pins", "Layers"]:
        raise ValueError(f"{path}: the pin plan table has no columns Edge, Ports, Pins, Layers")
    plan = []
    for row in rows[1:]:
        edge, ports, count, layers = (row + [""] * 4)[:4]
        patterns = []
        for item in re.sub(r"\([^)]*\)", "", ports).split(","):
            item = item.strip().replace("\\_", "_")
            spread = re.fullmatch(r"([a-z]+)(\d+)_ to \1(\d+)_", item)
            if spread:
                name, first, last = spread.groups()
                patterns += [f"{name}{index}_" for index in range(int(first), int(last) + 1)]
            elif re.fullmatch(r"[a-z0-9]+_", item):
                patterns.append(item)
            # The plan names these two groups in words
            elif item == "clocks and resets":
                patterns += ["*_clk", "*_rst_n"]
            elif item == "scan":
                patterns.append("scan_")
            elif item != "none":
                raise ValueError(f"{path}: the pin plan row {edge} names ports as '{item}', which this check cannot read")
        plan.append({
            "edge": edge.lower(),
            "patterns": patterns,
            "count": int(count.replace(",", "")),
            "layers": sorted(set(re.findall(r"M\d", layers))),
        })
    if sorted(entry["edge"] for entry in plan) != sorted(EDGES):
        raise ValueError(f"{path}: the pin plan does not give each of the four edges once")
    return plan


def matches(name, pattern):
    if pattern.startswith("*"):
        return name.endswith(pattern[1:])
    return name.startswith(pattern)


# Give the keep-out intervals of the reserved tracks on one layer, across the layer's direction
def reserved_bands(stripe, rules, span):
    keep = rules["WIDTH"] / 2 + rules["SPACING"]
    length = stripe["period"] * stripe["pitch"]
    first, last = stripe["reserved"]
    bands = []
    index = 0
    while index * length <= span:
        low = stripe["offset"] + (index * stripe["period"] + first) * stripe["pitch"] - keep
        high = stripe["offset"] + (index * stripe["period"] + last) * stripe["pitch"] + keep
        bands.append((low, high))
        index += 1
    return bands


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + 1e-6:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--stripes", default="flow/stripes.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--sources", default="signoff/voq_slice.toml")
    args = parser.parse_args()
    problems = []

    def fail(text):
        problems.append(text)
        say(f"FAIL {text}")

    # Read the inputs
    (width, height), pins, obstructions, design_rule_width = read_lef(args.lef)
    stripes = read_stripes(args.stripes)
    rules = read_layer_rules(args.tech_lef, ("M6", "M7"))
    plan = read_pin_plan(args.spec)
    with open(args.sources, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    say(f"{args.lef}: {width} x {height} um, {len(pins)} pins, obstructions on {' '.join(obstructions)}")

    # Check the reserved stripes on M6 and M7
    for layer in ("M6", "M7"):
        across_y = rules[layer]["DIRECTION"] == "HORIZONTAL"
        span, length = (height, width) if across_y else (width, height)
        bands = reserved_bands(stripes[layer], rules[layer], span)
        boxes = obstructions.get(layer, [])
        if not boxes:
            fail(f"{layer} has no obstruction, so the block's own wires there are not covered")
            continue
        if design_rule_width.get(layer) != rules[layer]["WIDTH"]:
            fail(f"{layer} obstructions give no DESIGNRULEWIDTH of {rules[layer]['WIDTH']}, so a router spaces them as wide metal")
        overlaps = 0
        covered = []
        for box in boxes:
            low, high = (box[1], box[3]) if across_y else (box[0], box[2])
            along = (box[0], box[2]) if across_y else (box[1], box[3])
            for band_low, band_high in bands:
                if low < band_high - 1e-6 and high > band_low + 1e-6:
                    overlaps += 1
                    if overlaps <= 5:
                        fail(f"{layer} obstruction {box} overlaps the reserved tracks from {band_low:.3f} to {band_high:.3f} um")
                    break
            if along[0] <= 1e-6 and along[1] >= length - 1e-6:
                covered.append((low, high))
        if overlaps > 5:
            fail(f"{layer} has {overlaps} obstructions on reserved tracks in all")
        expected = []
        start = 0.0
        for band_low, band_high in bands:
            if band_low > start:
                expected.append((start, min(band_low, span)))
            start = max(start, band_high)
        if start < span:
            expected.append((start, span))
        open_spans = []
        merged = merge(covered)
        for low, high in expected:
            inside = [(max(low, a), min(high, b)) for a, b in merged if a < high and b > low]
            reach = low
            for a, b in inside:
                if a > reach + 1e-6:
                    open_spans.append((reach, a))
                reach = max(reach, b)
            if reach < high - 1e-6:
                open_spans.append((reach, high))
        for low, high in open_spans[:5]:
            fail(f"{layer} is open from {low:.3f} to {high:.3f} um, outside the reserved tracks")
        if not overlaps and not open_spans:
            say(f"{layer} blocked everywhere but {len(bands)} reserved bands, tracks {stripes[layer]['reserved'][0]} to "
                f"{stripes[layer]['reserved'][1]} of every {stripes[layer]['period']}")

    # Check each signal pin against the plan's edge and layers
    counts = {entry["edge"]: 0 for entry in plan}
    layers_used = {entry["edge"]: set() for entry in plan}
    misplaced = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        entry = next((entry for entry in plan if any(matches(name, pattern) for pattern in entry["patterns"])), None)
        if entry is None:
            fail(f"pin {name} belongs to no row of the pin plan")
            continue
        counts[entry["edge"]] += 1
        for layer, (x1, y1, x2, y2) in pin["shapes"] or [(None, (0, 0, 0, 0))]:
            edges = [edge for edge, touches in zip(EDGES, (
                abs(y2 - height) < 1e-4, abs(y1) < 1e-4, abs(x1) < 1e-4, abs(x2 - width) < 1e-4)) if touches]
            layers_used[entry["edge"]].add(layer)
            if edges != [entry["edge"]] or layer not in entry["layers"]:
                misplaced += 1
                if misplaced <= 5:
                    fail(f"pin {name} lies on {layer} at the {'/'.join(edges) or 'inside'} edge, planned on "
                         f"{' or '.join(entry['layers'])} at the {entry['edge']} edge")
    if misplaced > 5:
        fail(f"{misplaced} pin shapes off their planned edge or layer in all")
    for entry in plan:
        edge = entry["edge"]
        if counts[edge] != entry["count"]:
            fail(f"the {edge} edge has {counts[edge]} pins, the plan {entry['count']}")
        missing = set(entry["layers"]) - layers_used[edge]
        if missing and counts[edge]:
            fail(f"the {edge} edge uses no {' '.join(sorted(missing))}, which the plan alternates")
        if counts[edge] == entry["count"] and not missing:
            say(f"{edge}: {counts[edge]} pins on {' '.join(entry['layers']) or 'no layer'}, as planned")

    # Check the supply pins on M9 under the chip's bumps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            fail(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            fail(f"{net} has USE {pin['use']}, not {use}")
        straps = [box for layer, box in pin["shapes"] if layer == "M9"]
        if not straps:
            fail(f"{net} has no port shape on M9")
            continue
        points = sources.get(net, [])
        if not points:
            fail(f"{args.sources} gives no bump feed points of {net}")
        missed = [point for point in points if point[0] != "M9" or not any(
            box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3] for box in straps)]
        for point in missed[:5]:
            fail(f"the {net} bump point {point} lies on no M9 port shape of {net}")
        if points and not missed:
            say(f"{net}: USE {use}, {len(straps)} M9 straps as port shapes, all {len(points)} bump points on them")

    if problems:
        say(f"FAIL, {len(problems)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL, the check could not run: {error}")
        sys.exit(1)
