#!/usr/bin/env python3
"""Floorplan picture of a placed or routed layout"""

import argparse
import os
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Legend groups of the units
GROUPS = [
    ("ingress", 0xE69F00, ["u_ingress"]),
    ("request", 0xE377C2, ["u_request"]),
    ("bank state", 0x8C564B, ["u_bank_state"]),
    ("issue", 0xD62728, ["u_issue"]),
    ("retry", 0x9467BD, ["u_retry"]),
    ("controller port", 0x2CA02C, ["u_ctl_port"]),
    ("window 0", 0x1F77B4, ["u_window_0"]),
    ("window 1", 0x17BECF, ["u_window_1"]),
    ("window 2", 0x3A5BA0, ["u_window_2"]),
    ("window 3", 0x6BAED6, ["u_window_3"]),
    ("control, counters", 0xBCBD22,
     ["u_ahb", "u_regs", "u_cfg_sync", "u_cnt_sync", "u_counters", "u_core_reset_sync", "u_fab_reset_sync"]),
    ("clock tree", 0x9A9A9A, []),
]
CLOCK_TREE = "clock tree"

# Pin groups by port prefix
PIN_GROUPS = [
    ("ctl_wdata", "controller port"),
    ("ctl_cmd_", "controller port"),
    ("ctl_ref_", "controller port"),
    ("ctl_rtn_", "controller port"),
    ("ing_", "ingress"),
    ("req_", "request"),
    ("egr0_", "window 0"),
    ("egr1_", "window 1"),
    ("egr2_", "window 2"),
    ("egr3_", "window 3"),
    ("ahb_", "control, counters"),
    ("scan_", None),
    ("core_clk", None),
    ("fab_clk", None),
    ("core_rst_n", None),
    ("fab_rst_n", None),
]

# Masters that carry no logic
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Leave clock nets and wide fan-outs, such as scan enable and resets, out of the unit assignment
CLOCK_NET = re.compile(r"^(clknet|core_clk$|fab_clk$)")
WIDEST_NET = 40

# Sizes in the picture
MICRON = 1000

# Half the side of a marked cell's square, in um
MARK_HALF = 0.6
TEXT_SIZE = 5.2 * MICRON
LEGEND_TEXT_SIZE = 4.7 * MICRON
STROKE = 0.12 * MICRON
PIN_DEPTH = 3.0 * MICRON
LABEL_GAP = 1.5 * MICRON
PIN_WIDTH = 0.5 * MICRON
MACRO_LINE = int(0.7 * MICRON)

# Stroke font width per character and size
CHARACTER_WIDTH = 0.87

TEXT_COLOR = 0x111111
MACRO_FRAME = 0x202020
PIN_BLACK = 0x202020


def progress(text):
    print(f"picture: {text}", flush=True)


def fail(text):
    sys.exit(f"picture: FAIL, {text}")


# Read cell and macro sizes
def read_lef(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# Read the outline, components, pins and net connections
def read_def(path):
    layout = {"design": None, "units": None, "die": None, "components": {}, "pins": [], "nets": [], "sections": []}
    section = None
    pin = None
    net = None
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    layout["sections"].append(section)
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                found = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    layout["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "PINS":
                found = re.match(r"\s+- (\S+) ", line)
                if found:
                    pin = {"name": found.group(1), "at": None, "special": "+ SPECIAL" in line}
                    layout["pins"].append(pin)
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and pin is not None:
                    pin["at"] = (int(found.group(1)), int(found.group(2)))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = [line.split()[1], [], False]
                    layout["nets"].append(net)
                if net is None or net[2]:
                    continue

                # Take the connections up to the routing, which follows the first plus sign
                head = line.split("+")[0]
                net[1].extend(found.group(1).replace("\\", "") for found in re.finditer(r"\( (\S+) \S+ \)", head))
                if "+" in line or ";" in line:
                    net[2] = True
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in layout["sections"]:
            fail(f"{path} has no {section} section")
    if layout["design"] is None or layout["units"] is None or layout["die"] is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line")
    return layout


# Give each cell the top-level unit of its name, or else of the cells it connects to
def assign_units(cells, nets, unit_names):
    unit = {}
    clock_tree = set()
    for name in cells:
        top = name.split(".")[0] if "." in name else None
        if top in unit_names:
            unit[name] = top
        elif top is not None and top.startswith("u_"):
            fail(f"cell {name} names the unit {top}, which no legend group holds")
        elif name.startswith("clkbuf"):
            clock_tree.add(name)
    named = len(unit)

    # Join the cells that share a narrow signal net
    neighbours = defaultdict(list)
    for net_name, members, _ in nets:
        if CLOCK_NET.match(net_name):
            continue
        members = [member for member in members if member in cells]
        if len(members) > WIDEST_NET:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # Spread the units one connection per round
    # A cell takes the unit that most of its assigned neighbours have, the first name on a tie, and keeps it.
    rounds = 0
    while True:
        found = {}
        for name in cells:
            if name in unit or name in clock_tree:
                continue
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        unit.update(found)
        rounds += 1
    return unit, clock_tree, named, rounds


# Blend a colour towards white
def pale(color, share):
    channels = [(color >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# Collect shapes by drawing style, then render them
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.text_layers = {}
        self.notes = []

    def layer(self, color, dither=0, width=1, frame_color=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color, dither, width, color if frame_color is None else frame_color))
        return self.top.shapes(index)

    # Draw text with strokes thick enough to survive scaling down
    # The renderer marks each text's origin with a dot in the layer's frame colour, so the text layers take the
    # colour of what lies under the text, and the text itself takes the one text colour.
    def text(self, text, x, y, size, background=0xFFFFFF, rotate=False):
        if background not in self.text_layers:
            self.text_layers[background] = self.layer(background, dither=1)
        shapes = self.text_layers[background]
        transform = db.Trans.R90 if rotate else db.Trans.R0
        for dx in (-STROKE, 0, STROKE):
            for dy in (-STROKE, 0, STROKE):
                shapes.insert(db.Text(text, db.Trans(transform, db.Vector(int(x + dx), int(y + dy))), int(size), -1))

    # Hand the layout to a view, which then owns it
    def render(self, paths_and_widths, frame):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, color, dither, line_width, frame_color in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.fill_color = color
            properties.frame_color = frame_color
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "3")
        view.set_config("text-color", f"#{TEXT_COLOR:06x}")
        view.set_config("apply-text-trans", "true")
        target = db.DBox(frame.left / MICRON, frame.bottom / MICRON, frame.right / MICRON, frame.top / MICRON)
        for path, width in paths_and_widths:
            height = int(round(width * frame.height() / frame.width()))
            view.save_image_with_options(path, width, height, 0, 3, 0, target, False)
            tag_png(path, self.notes)
            progress(f"wrote {path}, {width} by {height} pixels")


# Note in the PNG file which script made it, and from what
def tag_png(path, notes):
    with open(path, "rb") as png:
        data = png.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    chunks = b""
    for key, value in notes:
        body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunks + data[header_end:])


# Estimate the length of a line of text
def text_length(text, size):
    return len(text) * CHARACTER_WIDTH * size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stripes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--preview", help="second picture at the README's width")
    parser.add_argument("--preview-width", type=int, default=360)
    parser.add_argument("--mark", help="regular expression of cell names to draw as black squares over the units")
    args = parser.parse_args()
    start = time.time()

    # Check the inputs
    for path in [args.def_path, args.stripes] + args.lef:
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")

    # Read the stripe pattern from the flow's own definition
    stripes = {}
    with open(args.stripes) as stripes_file:
        for found in re.finditer(r"set (\w+)\((M\d)\) \{?([\d. ]+)\}?", stripes_file.read()):
            stripes.setdefault(found.group(2), {})[found.group(1)] = [float(value) for value in found.group(3).split()]
    if len(stripes.get("M6", {})) != 4:
        fail(f"stripe pattern of M6 not found in {args.stripes}")

    progress(f"reading {len(args.lef)} abstracts")
    sizes = read_lef(args.lef)
    progress(f"reading {args.def_path}")
    layout = read_def(args.def_path)
    scale = MICRON / layout["units"]
    x0, y0, x1, y1 = (int(value * scale) for value in layout["die"])
    progress(f"die {(x1 - x0) / MICRON:.3f} by {(y1 - y0) / MICRON:.3f} um, {len(layout['components'])} components, "
             f"{len(layout['nets'])} nets, {len(layout['pins'])} pins")

    # Split the components into macros and logic cells
    macros = {}
    cells = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in sizes:
            fail(f"no abstract gives the size of {master} ({name})")
        if PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x * scale), int(y * scale), int(x * scale + width * MICRON), int(y * scale + height * MICRON))
        if width > 5 and height > 5:
            macros[name] = (master, box)
        else:
            cells[name] = box
    if len(macros) != 10:
        fail(f"expected the 10 SRAM macros, found {len(macros)}")
    progress(f"{len(cells)} logic cells, {len(macros)} macros")

    # Assign the cells to units, the macros taking part
    unit_group = {unit: group for group, _, units in GROUPS for unit in units}
    group_color = {group: color for group, color, _ in GROUPS}
    members = set(cells) | set(macros)
    unit, clock_tree, named, rounds = assign_units(members, layout["nets"], set(unit_group))
    for name in macros:
        if name not in unit or not name.startswith(unit[name] + "."):
            fail(f"macro {name} names no unit of the legend")
    named_cells = named - len(macros)
    unassigned = [name for name in cells if name not in unit]
    other = [name for name in unassigned if name not in clock_tree]
    cell_area = {name: box.area() / MICRON ** 2 for name, box in cells.items()}
    unassigned_area = sum(cell_area[name] for name in unassigned)
    progress(f"{named_cells} cells named by their unit, {len(cells) - named_cells - len(unassigned)} more by "
             f"connection in {rounds} rounds")
    progress(f"unassigned {len(unassigned)} of {len(cells)} cells ({100.0 * len(unassigned) / len(cells):.1f}%, "
             f"{100.0 * unassigned_area / sum(cell_area.values()):.1f}% of the cell area): "
             f"{len(clock_tree)} clock tree buffers" + (f", {len(other)} others such as {sorted(other)[0]}" if other else ""))
    counts = Counter(unit_group[unit[name]] for name in cells if name in unit)
    for group, _, _ in GROUPS:
        if group != CLOCK_TREE:
            progress(f"  {group}: {counts[group]} cells")

    # Lay out the margins and the legend
    entries = [group for group, _, _ in GROUPS] + ["SRAM macro", "clock and scan pins", "M6 reserved band"]
    legend_columns = 3
    legend_rows = -(-len(entries) // legend_columns)
    legend_row = 7.5 * MICRON
    margin = int(PIN_DEPTH + LABEL_GAP + TEXT_SIZE + 2 * MICRON)
    legend_height = int(legend_rows * legend_row + 2 * MICRON)
    frame = db.Box(x0 - margin, y0 - margin - legend_height, x1 + 3 * MICRON, y1 + margin)

    # Make the layers, drawn in this order
    picture = Picture()
    core_layer = picture.layer(0xF2F2F2, frame_color=0x606060)
    group_layer = {group: picture.layer(color) for group, color, _ in GROUPS}
    macro_layer = {group: picture.layer(pale(color, 0.75), width=0) for group, color, _ in GROUPS}
    stripe_layer = picture.layer(0x404040, dither=2, width=0)
    outline_layer = picture.layer(MACRO_FRAME, width=0)
    black_pins = picture.layer(PIN_BLACK)

    # Draw the die and the cells by unit
    core_layer.insert(db.Box(x0, y0, x1, y1))
    for name, box in cells.items():
        group_layer[unit_group[unit[name]] if name in unit else CLOCK_TREE].insert(box)

    # Mark the cells that the pattern names, each as a square larger than a pixel
    if args.mark:
        mark_layer = picture.layer(0x000000, width=0)
        pattern = re.compile(args.mark)
        marked = [name for name in cells if pattern.search(name)]
        if not marked:
            fail(f"--mark {args.mark} names no cell of {args.def_path}")
        reach = int(MARK_HALF * MICRON)
        for name in marked:
            center = cells[name].center()
            mark_layer.insert(db.Box(center.x - reach, center.y - reach, center.x + reach, center.y + reach))
        picture.notes.append(("Marked", f"{len(marked)} cells matching {args.mark}"))
        progress(f"marked {len(marked)} cells matching {args.mark}")

    # Draw the reserved bands of M6 across the die
    # The stripes of M7, 0.192 um every 0.768 um, are finer than a pixel and are left out.
    offset = stripes["M6"]["track_offset"][0] * MICRON
    pitch = stripes["M6"]["track_pitch"][0] * MICRON
    period = int(stripes["M6"]["stripe_period"][0])
    first, last = (int(value) for value in stripes["M6"]["stripe_reserved"])
    bands = 0
    while True:
        low = y0 + offset + (bands * period + first - 0.5) * pitch
        high = y0 + offset + (bands * period + last + 0.5) * pitch
        if low >= y1:
            break
        stripe_layer.insert(db.Box(x0, int(low), x1, int(min(high, y1))))
        bands += 1
    progress(f"{bands} reserved M6 bands of {(last - first + 1) * pitch / MICRON:.3f} um every "
             f"{period * pitch / MICRON:.3f} um")

    # Draw the macros with their names, in a pale colour of their unit
    for name, (master, box) in sorted(macros.items()):
        group = unit_group[unit[name]]
        macro_layer[group].insert(box)
        outline_layer.insert(db.Region(box) - db.Region(box.enlarged(-MACRO_LINE, -MACRO_LINE)))
        background = pale(group_color[group], 0.75)
        lines = name.split(".")[:2]
        size = min(TEXT_SIZE, (box.height() - 5 * MICRON) / (CHARACTER_WIDTH * max(len(line) for line in lines)))
        line_pitch = 1.4 * size
        if len(lines) * line_pitch > box.width() - MICRON:
            lines = [lines[-1]]
        for number, line in enumerate(lines):
            x = box.center().x + (number - (len(lines) - 1) / 2) * line_pitch + size / 2
            y = box.center().y - text_length(line, size) / 2
            picture.text(line, x, y, size, background=background, rotate=True)

    # Draw the pins outside their edge
    pin_boxes = defaultdict(list)
    for pin in layout["pins"]:
        if pin["special"]:
            continue
        if pin["at"] is None:
            fail(f"pin {pin['name']} is not placed")
        group = next((prefix for prefix, _ in PIN_GROUPS if pin["name"].startswith(prefix)), None)
        if group is None:
            fail(f"pin {pin['name']} belongs to no pin group")
        x = pin["at"][0] * scale
        y = pin["at"][1] * scale
        half = PIN_WIDTH / 2
        if y <= y0 + MICRON:
            box = db.Box(int(x - half), int(y0 - PIN_DEPTH), int(x + half), y0)
        elif y >= y1 - MICRON:
            box = db.Box(int(x - half), y1, int(x + half), int(y1 + PIN_DEPTH))
        elif x <= x0 + MICRON:
            box = db.Box(int(x0 - PIN_DEPTH), int(y - half), x0, int(y + half))
        else:
            fail(f"pin {pin['name']} is not on the north, south or west edge")
        pin_boxes[group].append(box)
    for prefix, group in PIN_GROUPS:
        shapes = group_layer[group] if group else black_pins
        for box in pin_boxes.get(prefix, []):
            shapes.insert(box)
    progress(f"{sum(len(boxes) for boxes in pin_boxes.values())} signal pins in {len(pin_boxes)} groups")

    # Label the pin groups
    def span(prefixes):
        extent = db.Box()
        for prefix in prefixes:
            for box in pin_boxes.get(prefix, []):
                extent += box
        if extent.empty():
            fail(f"no pins of {', '.join(prefixes)}")
        return extent

    for text in ("egr0_", "egr1_", "req_", "egr2_", "egr3_"):
        x = span([text]).center().x - text_length(text, TEXT_SIZE) / 2
        picture.text(text, x, y1 + PIN_DEPTH + LABEL_GAP, TEXT_SIZE)
    wdata = span(["ctl_wdata"])
    command = span(["ctl_cmd_", "ctl_ref_"])
    span(["ctl_rtn_"])
    for text, x in (("ctl_wdata", wdata.center().x), ("ctl_cmd_", command.center().x),
                    ("ctl_rtn_", (wdata.right + command.left) / 2), ("ctl_rtn_", (command.right + x1) / 2)):
        picture.text(text, x - text_length(text, TEXT_SIZE) / 2, y0 - PIN_DEPTH - LABEL_GAP - TEXT_SIZE, TEXT_SIZE)
    for text, prefixes in (("ing_", ["ing_"]), ("ahb_", ["ahb_"]), ("scan", ["scan_"])):
        y = span(prefixes).center().y - text_length(text, TEXT_SIZE) / 2
        picture.text(text, x0 - PIN_DEPTH - LABEL_GAP, y, TEXT_SIZE, rotate=True)

    # Draw the legend below the die
    swatch = 0.9 * LEGEND_TEXT_SIZE
    columns = [entries[start:start + legend_rows] for start in range(0, len(entries), legend_rows)]
    widths = [2.3 * swatch + max(text_length(text, LEGEND_TEXT_SIZE) for text in column) for column in columns]
    spacing = (frame.width() - 2 * MICRON - sum(widths)) / (len(columns) - 1)
    if spacing < MICRON:
        fail("the legend is wider than the picture")
    legend_top = y0 - margin - MICRON
    for number, text in enumerate(entries):
        column = number // legend_rows
        x = frame.left + 2 * MICRON + sum(widths[:column]) + column * spacing
        y = legend_top - (number % legend_rows + 1) * legend_row
        box = db.Box(int(x), int(y), int(x + 1.8 * swatch), int(y + swatch))
        if text in group_layer:
            group_layer[text].insert(box)
        elif text == "SRAM macro":
            macro_layer[CLOCK_TREE].insert(box)
            outline_layer.insert(db.Region(box) - db.Region(box.enlarged(-MACRO_LINE // 2, -MACRO_LINE // 2)))
        elif text == "clock and scan pins":
            black_pins.insert(db.Box(box.left, box.bottom + box.height() // 4, box.right, box.top - box.height() // 4))
        else:
            core_layer.insert(box)
            stripe_layer.insert(db.Box(box.left, box.center().y - MICRON // 2, box.right, box.center().y + MICRON // 2))
        picture.text(text, x + 2.3 * swatch, y, LEGEND_TEXT_SIZE)

    # Render the picture and its preview
    picture.notes = [("Software", "scripts/floorplan_picture.py"),
                     ("Description", f"Floorplan of {layout['design']} from {os.path.basename(args.def_path)}")]
    outputs = [(args.out, args.width)]
    if args.preview:
        outputs.append((args.preview, args.preview_width))
    picture.render(outputs, frame)
    progress(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
