#!/usr/bin/env python3
"""Routed track use and bus connections"""

import argparse
import json
import math
import re
import sys

# Master names of registers, clock gates and latches
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
BUS_PATTERNS = {
    "ingress": ("ing_data pins to the write queue", "port:ing_data[", "cell:u_ingress.g_entry[*].data_q[", "D"),
    "queue": ("write queue to the command data flops", "cell:u_ingress.g_entry[*].data_q[", "cell:u_ctl_port.ctl_wdata[", "D"),
    "wdata": ("command data flops to the ctl_wdata pins", "cell:u_ctl_port.ctl_wdata[", "port:ctl_wdata[", None),
    "return": ("ctl_rtn_data pins to the return flops", "port:ctl_rtn_data[", "cell:u_ctl_port.rtn_data[", "D"),
    "fanout": ("return flops to the eight window macros", "cell:u_ctl_port.rtn_data[", "macro:u_window_*.u_data_*.u_macro/wd_in[", None),
    "read": ("window macros to the egress flops", "macro:u_window_*.u_data_*.u_macro/rd_out[", "cell:u_window_*.egr_data[", "D"),
    "egress": ("egress flops to the egrN_data pins", "cell:u_window_*.egr_data[", "port:egr*_data[", None),
}


def progress(text):
    print(f"measure routes: {text}", flush=True)


# Read the cell and macro abstracts
def read_lef(paths):
    layers = {}
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) == 2:
                    layer = words[1]
                    layers.setdefault(layer, {})
                elif words[0] == "DIRECTION" and master is None and layer:
                    layers[layer]["direction"] = words[1]
                elif words[0] == "PITCH" and master is None and layer:
                    layers[layer]["pitch"] = float(words[1])
                elif words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is not None and words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif master is not None and words[0] == "PIN":
                    pin = {"direction": "INPUT", "at": None}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and in_port and words[0] == "RECT" and pin["at"] is None:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    pin["at"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and pin is not None and in_port and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in master["pins"]:
                    pin = None
    return layers, masters


# Place a pin of a master at its instance's location and orientation
def pin_location(masters, component, pin_name):
    master = masters[component["master"]]
    width, height = master["size"]
    x, y = master["pins"][pin_name]["at"] or (width / 2, height / 2)
    orient = component["orient"]
    if orient in ("S", "FS"):
        y = height - y
    if orient in ("S", "FN"):
        x = width - x
    return component["x"] + x, component["y"] + y


# Read the routed layout
def read_def(path, regions):
    units = 1000.0
    die = None
    tracks = {}
    components = {}
    ports = {}
    nets = {}
    layer_length = {}
    region_length = {name: {} for name in regions}
    straps = []
    special_net = None
    section = None
    statement = []

    def add_wire(net, layer, x1, y1, x2, y2):
        length = (abs(x2 - x1) + abs(y2 - y1)) / units
        net["length"] += length
        net["layers"][layer] = net["layers"].get(layer, 0.0) + length
        layer_length[layer] = layer_length.get(layer, 0.0) + length
        for name, (rx1, ry1, rx2, ry2) in regions.items():
            cx1, cx2 = max(min(x1, x2) / units, rx1), min(max(x1, x2) / units, rx2)
            cy1, cy2 = max(min(y1, y2) / units, ry1), min(max(y1, y2) / units, ry2)
            if cx1 <= cx2 and cy1 <= cy2:
                inside = (cx2 - cx1) + (cy2 - cy1)
                region_length[name][layer] = region_length[name].get(layer, 0.0) + inside

    def finish_net(text):
        head, _, routing = text.partition("+ ROUTED")
        words = head.replace("(", " ( ").replace(")", " ) ").split()
        name = words[1].replace("\\", "")
        net = {"pins": [], "length": 0.0, "layers": {}}
        index = 2
        while index < len(words) and words[index] == "(":
            net["pins"].append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        if "+ USE POWER" in head or "+ USE GROUND" in head:
            return
        nets[name] = net
        for piece in routing.split(" NEW "):
            tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    x = tokens[index + 1]
                    y = tokens[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
                    index = tokens.index(")", index) + 1
                elif tokens[index] == "RECT":
                    break
                else:
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                add_wire(net, layer, x1, y1, x2, y2)

    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                special = re.match(r"- (\S+)", stripped)
                if special:
                    special_net = special.group(1)
                strap = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", stripped)
                if strap and special_net:
                    values = [int(value) / units for value in strap.group(2, 3, 4)]
                    straps.append((special_net, strap.group(1), *values))
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = [value / units for value in values]
                elif stripped.startswith("TRACKS"):
                    words = stripped.split()
                    tracks.setdefault((words[-2], words[1]), []).append(
                        (int(words[2]) / units, int(words[4]), int(words[6]) / units))
                elif stripped.startswith(("COMPONENTS", "PINS", "NETS")) and stripped.endswith(";"):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match.group(1).replace("\\", "")] = {
                        "master": match.group(2), "x": int(match.group(3)) / units,
                        "y": int(match.group(4)) / units, "orient": match.group(5)}
            elif section == "PINS":
                match = re.match(r"- (\S+) .*\+ DIRECTION (\S+).*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match and "+ SPECIAL" not in text:
                    ports[match.group(1).replace("\\", "")] = {
                        "direction": match.group(2), "layer": match.group(3),
                        "x": int(match.group(4)) / units, "y": int(match.group(5)) / units}
            elif section == "NETS":
                finish_net(text)
    if die is None or not components or not nets:
        sys.exit(f"measure routes: FAIL, {path} has no die area, components or nets")
    return die, tracks, components, ports, nets, layer_length, region_length, straps


# Give the length of the shortest rectilinear spanning tree over some points
def spanning_length(points):
    if len(points) < 2:
        return 0.0
    reached = [points[0]]
    left = list(points[1:])
    total = 0.0
    while left:
        best = min(((abs(a[0] - b[0]) + abs(a[1] - b[1]), index) for index, b in enumerate(left) for a in reached))
        total += best[0]
        reached.append(left.pop(best[1]))
    return total


# Turn a group pattern into a test on names
def matcher(pattern):
    kind, _, text = pattern.partition(":")
    expression = re.compile("^" + re.escape(text).replace(r"\*", "[^.]*"))
    return kind, lambda name: bool(expression.match(name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stripes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the stripe pattern from the flow's own definition
    stripes = {}
    with open(args.stripes) as stripes_file:
        for match in re.finditer(r"set (\w+)\((M\d)\) \{?([\d. ]+)\}?", stripes_file.read()):
            stripes.setdefault(match.group(2), {})[match.group(1)] = [float(value) for value in match.group(3).split()]
    if set(stripes) != {"M6", "M7"} or any(len(values) != 4 for values in stripes.values()):
        sys.exit(f"measure routes: FAIL, stripe pattern of M6 and M7 not found in {args.stripes}")

    progress(f"reading {len(args.lef)} abstracts")
    layers, masters = read_lef(args.lef)

    # Find the window columns and the south band from a first pass over the components
    window_boxes = []
    with open(args.def_path) as def_file:
        for line in def_file:
            match = re.match(r"\s*- u_window_\d\.u_data_(lo|hi)\.u_macro (\S+) \+ FIXED \( (\d+) (\d+) \)", line)
            if match:
                width, height = masters[match.group(2)]["size"]
                x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
                window_boxes.append((x, y, x + width, y + height))
            if line.startswith("PINS"):
                break
    if len(window_boxes) != 8:
        sys.exit(f"measure routes: FAIL, found {len(window_boxes)} window macros, expected 8")
    south_top = min(box[1] for box in window_boxes)
    regions = {"south band": (0.0, 0.0, 1e9, south_top)}
    for index, box in enumerate(sorted(window_boxes)[::2]):
        regions[f"column {index}"] = (box[0], south_top, box[2], 1e9)

    progress(f"reading {args.def_path}")
    die, tracks, components, ports, nets, layer_length, region_length, straps = read_def(args.def_path, regions)
    progress(f"{len(components)} components, {len(ports)} ports, {len(nets)} nets")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    regions = {name: (x1, y1, min(x2, die_width), min(y2, die_height)) for name, (x1, y1, x2, y2) in regions.items()}

    # Count the track capacity of each layer in the die and in each region
    # A layer's tracks run in its preferred direction, so Y tracks carry horizontal wires.
    def capacity(layer, box):
        direction = layers.get(layer, {}).get("direction")
        key = (layer, "Y" if direction == "HORIZONTAL" else "X")
        x1, y1, x2, y2 = box
        total = 0.0
        count = 0
        for start, number, step in tracks.get(key, []):
            low, high = (y1, y2) if key[1] == "Y" else (x1, x2)
            inside = sum(1 for index in range(number) if low <= start + index * step <= high)
            count += inside
            total += inside * ((x2 - x1) if key[1] == "Y" else (y2 - y1))
        return count, total

    routing_layers = [f"M{index}" for index in range(2, 8)]
    track_use = []
    for layer in routing_layers:
        count, total = capacity(layer, (0.0, 0.0, die_width, die_height))
        track_use.append({"layer": layer, "direction": layers.get(layer, {}).get("direction", "?").lower(),
                          "tracks": count, "routed_um": layer_length.get(layer, 0.0),
                          "use_pct": 100.0 * layer_length.get(layer, 0.0) / total if total else 0.0})
    region_use = {}
    for name, box in regions.items():
        region_use[name] = {}
        for layer in routing_layers:
            count, total = capacity(layer, box)
            region_use[name][layer] = 100.0 * region_length[name].get(layer, 0.0) / total if total else 0.0

    # Describe the reserved stripes against the free tracks that the layout carries
    stripe_rows = []
    for layer in ("M6", "M7"):
        offset = stripes[layer]["track_offset"][0]
        pitch = stripes[layer]["track_pitch"][0]
        period = int(stripes[layer]["stripe_period"][0])
        first, last = (int(value) for value in stripes[layer]["stripe_reserved"])
        span = die_height if layers.get(layer, {}).get("direction") == "HORIZONTAL" else die_width
        all_tracks = int(math.floor((span - offset) / pitch)) + 1
        free, _ = capacity(layer, (0.0, 0.0, die_width, die_height))
        stripe_rows.append({"layer": layer, "direction": layers.get(layer, {}).get("direction", "?").lower(),
                            "origin_um": offset, "pitch_um": pitch, "period": period,
                            "period_um": period * pitch, "first": first, "last": last,
                            "band_um": (last - first + 1) * pitch, "tracks": all_tracks, "free": free,
                            "reserved": all_tracks - free,
                            "reserved_pct": 100.0 * (all_tracks - free) / all_tracks})

    # Describe the straps of M8 and M9 by width, pitch between straps of one net and first centre
    strap_rows = []
    for layer in ("M8", "M9"):
        for net in ("VDD", "VSS"):
            shapes = [strap for strap in straps if strap[0] == net and strap[1] == layer]
            if not shapes:
                sys.exit(f"measure routes: FAIL, no {layer} strap of {net} in the layout")
            centres = sorted({strap[3] for strap in shapes}) if layers.get(layer, {}).get("direction") == "VERTICAL" \
                else sorted({strap[4] for strap in shapes})
            steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
            strap_rows.append({"layer": layer, "net": net, "direction": layers.get(layer, {}).get("direction", "?").lower(),
                               "width_um": shapes[0][2], "count": len(centres),
                               "pitch_um": max(set(steps), key=steps.count) if steps else 0.0,
                               "first_um": centres[0]})

    # Index drivers and sinks of every net
    driver_of = {}
    net_of_pin = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            net_of_pin[(instance, pin)] = name
            if instance == "PIN":
                if ports.get(pin, {}).get("direction") == "INPUT":
                    driver_of[name] = (instance, pin)
            elif instance in components:
                master = masters.get(components[instance]["master"], {"pins": {}})
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver_of[name] = (instance, pin)

    def location(instance, pin):
        if instance == "PIN":
            return ports[pin]["x"], ports[pin]["y"]
        return pin_location(masters, components[instance], pin)

    # Trace each bus connection back from its ends to its starts
    buses = {}
    for key, (label, start_pattern, end_pattern, end_pin) in BUS_PATTERNS.items():
        start_kind, start_match = matcher(start_pattern)
        end_kind, end_match = matcher(end_pattern)

        def is_start(instance, pin):
            if start_kind == "port":
                return instance == "PIN" and start_match(pin)
            if start_kind == "macro":
                return instance != "PIN" and start_match(f"{instance}/{pin}")
            return instance != "PIN" and start_match(instance)

        ends = []
        for (instance, pin), net in net_of_pin.items():
            if end_kind == "port" and instance == "PIN" and end_match(pin):
                ends.append((instance, pin))
            elif end_kind == "macro" and instance != "PIN" and end_match(f"{instance}/{pin}"):
                ends.append((instance, pin))
            elif end_kind == "cell" and instance != "PIN" and pin == end_pin and end_match(instance):
                ends.append((instance, pin))
        if not ends:
            sys.exit(f"measure routes: FAIL, no ends of the {key} bus ({end_pattern})")

        def trace(net_name, depth, found):
            driver = driver_of.get(net_name)
            if driver is None or depth > 40:
                return False
            if is_start(*driver):
                found["nets"].add(net_name)
                found["starts"].add(driver)
                return True
            instance = driver[0]
            if instance == "PIN":
                return False
            master_name = components[instance]["master"]
            master = masters.get(master_name)
            if master is None or SEQUENTIAL.match(master_name) or master_name.startswith(("fake", "TIE")):
                return False
            reached = False
            for pin, info in master["pins"].items():
                if info["direction"] == "INPUT" and (instance, pin) in net_of_pin:
                    if trace(net_of_pin[(instance, pin)], depth + 1, found):
                        reached = True
            if reached:
                found["nets"].add(net_name)
                found["cells"].add(instance)
            return reached

        # Join ends that share a net into one connection
        connections = []
        owner = {}
        for end in ends:
            found = {"nets": set(), "cells": set(), "starts": set(), "ends": {end}}
            if not trace(net_of_pin[end], 0, found):
                continue
            merged = {owner[net] for net in found["nets"] if net in owner}
            for index in merged:
                other = connections[index]
                for field in found:
                    found[field] |= other[field]
                connections[index] = None
            connections.append(found)
            for net in found["nets"]:
                owner[net] = len(connections) - 1
        connections = [connection for connection in connections if connection]
        if not connections:
            sys.exit(f"measure routes: FAIL, no connection of the {key} bus reaches its starts")

        rows = []
        layer_sum = {}
        for connection in connections:
            routed = sum(nets[net]["length"] for net in connection["nets"])
            for net in connection["nets"]:
                for layer, length in nets[net]["layers"].items():
                    layer_sum[layer] = layer_sum.get(layer, 0.0) + length
            points = [location(*pin) for pin in connection["starts"] | connection["ends"]]
            span = spanning_length(points)
            repeaters = sum(1 for cell in connection["cells"] if REPEATER.match(components[cell]["master"]))
            rows.append({"routed": routed, "span": span, "repeaters": repeaters,
                         "logic": len(connection["cells"]) - repeaters, "ends": len(connection["ends"])})
        total_routed = sum(row["routed"] for row in rows)
        total_span = sum(row["span"] for row in rows)
        ratios = [row["routed"] / row["span"] for row in rows if row["span"] > 5.0]
        buses[key] = {
            "label": label, "connections": len(rows), "ends": sum(row["ends"] for row in rows),
            "unreached": len(ends) - sum(row["ends"] for row in rows),
            "routed_mean_um": total_routed / len(rows), "routed_max_um": max(row["routed"] for row in rows),
            "span_mean_um": total_span / len(rows), "ratio": total_routed / total_span if total_span else 0.0,
            "ratio_max": max(ratios) if ratios else 0.0,
            "repeaters": sum(row["repeaters"] for row in rows),
            "repeaters_max": max(row["repeaters"] for row in rows),
            "logic_cells": sum(row["logic"] for row in rows),
            "layers_pct": {layer: 100.0 * length / sum(layer_sum.values()) for layer, length in sorted(layer_sum.items())},
        }
        progress(f"bus {key}: {len(rows)} connections, {total_routed:.0f} um routed, "
                 f"{buses[key]['ratio']:.2f} of the spanning length, {buses[key]['repeaters']} buffers and inverters")

    # Group the signal pins by interface, edge and layer
    pin_groups = {}
    for name, port in ports.items():
        group = re.sub(r"\[\d+\]$", "", name)
        for prefix in ("ing_", "req_", "egr0_", "egr1_", "egr2_", "egr3_", "ctl_wdata", "ctl_rtn_", "ctl_", "ahb_", "scan_"):
            if name.startswith(prefix):
                group = prefix.rstrip("_")
                break
        if port["x"] <= 0.5:
            edge, along = "west", port["y"]
        elif port["x"] >= die_width - 0.5:
            edge, along = "east", port["y"]
        elif port["y"] <= 0.5:
            edge, along = "south", port["x"]
        else:
            edge, along = "north", port["x"]
        entry = pin_groups.setdefault(group, {"edge": set(), "layers": {}, "pins": 0, "low": 1e9, "high": -1e9, "names": []})
        entry["names"].append(name)
        entry["edge"].add(edge)
        entry["layers"][port["layer"]] = entry["layers"].get(port["layer"], 0) + 1
        entry["pins"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
    for entry in pin_groups.values():
        entry["edge"] = sorted(entry["edge"])

    result = {"def": args.def_path, "die_um": [die_width, die_height], "track_use": track_use,
              "region_use": region_use, "regions": regions, "stripes": stripe_rows, "straps": strap_rows, "buses": buses,
              "pin_groups": pin_groups, "signal_nets": len(nets)}
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1)
    progress(f"wrote {args.out}")


if __name__ == "__main__":
    main()
