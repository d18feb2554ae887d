#!/usr/bin/env python3
"""Power and area baseline tables of a signed-off layout"""

import argparse
import csv
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib

REPAIR = re.compile(r"(hold|rebuffer|split|load_slew|wire|max_cap|fanout|port_buffer|eco_port_buffer|recovery_hold_|recovery_slew_)\d+")

# Classes of the power table, in its order
CLASSES = [
    ("sram", "SRAM macros, Liberty"),
    ("flops", "Flops"),
    ("gates", "Clock gates"),
    ("clock", "Clock tree buffers (clkbuf*)"),
    ("setup", "Setup repair buffers (rebuffer*)"),
    ("hold", "Hold buffers (hold*, recovery_hold_*)"),
    ("hold_other", "Hold cells named port_buffer* or rebuffer*"),
    ("port", "Port buffers (port_buffer*, eco_port_buffer*)"),
    ("slew", "Slew repair buffers (load_slew*, recovery_slew_* and the like)"),
    ("logic", "Other logic, tie cells included"),
]

# Ranks of the hold endpoint classes, for counting a buffer once
HOLD_CLASSES = ["SRAM input, window macros", "SRAM input, retry macros", "clock gate enable", "scan enable",
                "scan input from scan_in", "scan input from a flop", "port register", "SRAM output to register",
                "output port", "register to register", "register without hold check"]

SLACK_BINS = [(None, 25.0, "under 25"), (25.0, 50.0, "25 to 50"), (50.0, 100.0, "50 to 100"), (100.0, 200.0, "100 to 200"),
              (200.0, None, "200 or more")]


def fail(text):
    sys.exit(f"power baseline: FAIL, {text}")


def say(text):
    print(f"power baseline: {text}", flush=True)


def read_rows(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_facts(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    facts = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            facts[words[0]] = words[1:]
    return facts


# Write a simple reStructuredText table, the first column left-aligned
def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        parts = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(parts).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def count(value):
    return f"{value:,}"


# Sort an instance into a class by the name that its inserting step gave it, and by its cell
def classify(name, cell):
    if re.match(r"(FILLER|TAP|PHY_EDGE)", name) or re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "physical"
    if cell.startswith("fake"):
        return "sram"
    if re.fullmatch(r"(recovery_)?hold_?\d+", name):
        return "hold"
    if REPAIR.fullmatch(name) and cell.startswith("HB"):
        return "hold_other"
    if re.fullmatch(r"rebuffer\d+", name):
        return "setup"
    if re.fullmatch(r"(eco_)?port_buffer\d+", name):
        return "port"
    if re.fullmatch(r"(load_slew|split|max_cap|wire|fanout|recovery_slew_)\d+", name):
        return "slew"
    if name.startswith("clkbuf"):
        return "clock"
    if cell.startswith("ICG"):
        return "gates"
    if re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell):
        return "flops"
    return "logic"


# Give the top-level unit and the bus of a timing pin or port
def unit_and_bus(pin):
    pin = pin.replace("\\", "")
    if "/" not in pin:
        return "ports", re.sub(r"\[\d+\]", "", pin)
    instance, pin_name = pin.rsplit("/", 1)
    unit = instance.split(".")[0] if instance.startswith("u_") else "top"
    if instance.endswith("u_macro"):
        bus = instance + "/" + re.sub(r"\[\d+\]", "", pin_name)
    else:
        bus = re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", instance))
    bus = re.sub(r"u_window_\d", "u_window_*", re.sub(r"u_data_(hi|lo)", "u_data_*", bus))
    return unit, bus


def slack_bin(value):
    for low, high, label in SLACK_BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    return SLACK_BINS[-1][2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--work", default="build/baseline")
    parser.add_argument("--instances", help="sign-off's instance power, default its power/instances.tsv")
    parser.add_argument("--out", help="folder of the tables, default the work folder")
    parser.add_argument("--check-signoff", action="store_true")
    parser.add_argument("--limits", default="signoff/voq_slice.limits.toml",
                        help="locked limits whose fixed SRAM power sign-off added, default the 1.06 GHz slice's")
    args = parser.parse_args()
    out_dir = args.out or args.work

    # Check that sign-off judged this very layout, since its parasitics and power are read here
    report_path = os.path.join(args.signoff_dir, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    if not os.path.exists(args.def_path):
        fail(f"{args.def_path} is missing")
    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        fail(f"sign-off in {args.signoff_dir} judged another layout than {args.def_path}")
    if report.get("verdict") is None or "power" not in report.get("checks", {}):
        fail(f"{report_path} has no verdict or no power check")
    say(f"sign-off in {args.signoff_dir} judged {args.def_path}")
    if args.check_signoff:
        return
    with open("runs/runs.csv") as handle:
        runs = {row["run"] for row in csv.DictReader(handle)}
    for name in (args.run, args.signoff_run):
        if name not in runs:
            fail(f"run {name} is not in runs/runs.csv")
    figures = {name: entry["value"] if isinstance(entry, dict) else entry for name, entry in report["figures"].items()}

    # Add sign-off's power of each instance and its fixed power per SRAM macro, and hold the sum to sign-off's total
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    signed = read_rows(args.instances or os.path.join(args.signoff_dir, "power", "instances.tsv"))
    macros = {}
    total = 0.0
    for row in signed:
        total += float(row["total_w"])
        if row["cell"] in macro_mw:
            macros[row["cell"]] = macros.get(row["cell"], 0) + 1
    fixed = sum(macro_mw[cell] * number for cell, number in macros.items()) * 1e-3
    if abs(total + fixed - figures["power_mw"] * 1e-3) > 1e-6:
        fail(f"instances and fixed macro power add up to {(total + fixed) * 1e3:.4f} mW, which differs from sign-off's "
             f"{figures['power_mw']:.4f} mW")
    say(f"{len(signed)} instances at {total * 1e3:.3f} mW and {sum(macros.values())} macros at {fixed * 1e3:.3f} mW "
        f"give sign-off's {figures['power_mw']:.3f} mW")

    # Check the own sessions against sign-off's slacks
    corners = set()
    for file_name in sorted(os.listdir(args.work)):
        if not re.fullmatch(r"facts_\w+\.tsv", file_name):
            continue
        facts = read_facts(os.path.join(args.work, file_name))
        corner = facts.get("corner", [""])[0]
        for kind, figure in (("worst_setup", f"setup_slack_func_{corner}_ns"), ("worst_hold", f"hold_slack_func_{corner}_ns")):
            if kind not in facts or figure not in figures:
                fail(f"{file_name} has no {kind}, or sign-off has no {figure}")
            own = float(facts[kind][0])
            if abs(own - figures[figure] * 1e3) > 0.5:
                fail(f"own {corner} {kind} {own:.1f} ps in {file_name} differs from sign-off's {figures[figure] * 1e3:.1f} ps")
        corners.add(corner)
    if corners != {"SS", "FF", "TT"}:
        fail(f"the sessions cover the corners {sorted(corners)}, not SS, FF and TT")
    say(f"own sessions give sign-off's func slacks at SS, FF and TT within 0.5 ps "
        f"(setup {figures['setup_slack_func_SS_ns'] * 1e3:.1f} ps at SS, hold {figures['hold_slack_func_FF_ns'] * 1e3:.1f} ps at FF)")

    # Join each instance's area and SS leakage, and check the TT session against sign-off's power
    sessions = {}
    for corner in ("SS", "TT"):
        sessions[corner] = {row["instance"]: row for row in read_rows(os.path.join(args.work, f"instances_{corner}.tsv"))}
        if set(sessions[corner]) != {row["instance"] for row in signed}:
            fail(f"the {corner} session's instances differ from sign-off's")
    own_cells = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0}
    signed_cells = dict(own_cells)
    for row in signed:
        if row["cell"] in macro_mw:
            continue
        for key in own_cells:
            own_cells[key] += float(sessions["TT"][row["instance"]][key])
            signed_cells[key] += float(row[key])
    own_sum = sum(own_cells.values())
    signed_sum = sum(signed_cells.values())
    tt_check = (f"standard cells at TT: own {own_sum * 1e3:.3f} mW against sign-off's {signed_sum * 1e3:.3f} mW "
                f"(internal {own_cells['internal_w'] * 1e3:.3f}/{signed_cells['internal_w'] * 1e3:.3f}, "
                f"switching {own_cells['switching_w'] * 1e3:.3f}/{signed_cells['switching_w'] * 1e3:.3f}, "
                f"leakage {own_cells['leakage_w'] * 1e3:.4f}/{signed_cells['leakage_w'] * 1e3:.4f})")
    say(tt_check)
    if abs(own_sum - signed_sum) > 0.01 * signed_sum:
        fail(f"the TT session's standard cell power differs from sign-off's by more than 1%")

    # Break the power and the area down by class
    sums = {key: {"cells": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "leakage_ss": 0.0}
            for key, _ in CLASSES + [("physical", "")]}
    instance_class = {}
    power = {}
    flavours = {}
    for row in signed:
        name = row["instance"]
        kind = classify(name, row["cell"])
        instance_class[name] = kind
        own = sessions["SS"][name]
        entry = sums[kind]
        entry["cells"] += 1
        entry["area"] += float(own["area_um2"])
        entry["internal"] += float(row["internal_w"])
        entry["switching"] += float(row["switching_w"])
        entry["leakage"] += float(row["leakage_w"])
        entry["leakage_ss"] += float(own["leakage_w"])
        power[name] = (float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"]),
                       float(own["leakage_w"]), float(own["area_um2"]), row["cell"])
        if kind not in ("physical", "sram"):
            flavour = row["cell"].rsplit("_", 1)[-1]
            flavours.setdefault(kind, {}).setdefault(flavour, [0, 0.0])
            flavours[kind][flavour][0] += 1
            flavours[kind][flavour][1] += float(own["leakage_w"])
    cell_area = sum(sums[key]["area"] for key, _ in CLASSES if key != "sram")
    if abs(cell_area - figures["cell_area_um2"]) > 0.05:
        fail(f"the classes' standard cell area {cell_area:.2f} um2 differs from sign-off's {figures['cell_area_um2']:.2f} um2")
    placed = sum(sums[key]["cells"] for key, _ in CLASSES if key != "sram")
    if placed != figures["placed_cells"]:
        fail(f"the classes hold {placed} standard cells against sign-off's {figures['placed_cells']}")
    grand = figures["power_mw"] * 1e-3
    rows = []
    for key, label in CLASSES:
        entry = sums[key]
        subtotal = entry["internal"] + entry["switching"] + entry["leakage"]
        if key == "sram":
            label = f"{label} ({', '.join(f'{number} {cell}' for cell, number in sorted(macros.items()))})"
        rows.append([label, count(entry["cells"]), f"{entry['area']:,.1f}", mw(entry["internal"]), mw(entry["switching"]),
                     mw(entry["leakage"]), mw(subtotal), f"{100 * subtotal / grand:.1f}%", mw(entry["leakage_ss"])])
        if key == "sram":
            rows.append([f"SRAM macros, sign-off's fixed {', '.join(sorted({f'{value} mW' for value in macro_mw.values()}))} each",
                         "", "", "", "", "", mw(fixed), f"{100 * fixed / grand:.1f}%", ""])
    keys = [key for key, _ in CLASSES]
    cells_only = [sums[key] for key in keys if key != "sram"]
    rows.append(["Standard cells", count(placed), f"{cell_area:,.1f}", mw(sum(e["internal"] for e in cells_only)),
                 mw(sum(e["switching"] for e in cells_only)), mw(sum(e["leakage"] for e in cells_only)),
                 mw(sum(e["internal"] + e["switching"] + e["leakage"] for e in cells_only)),
                 f"{100 * sum(e['internal'] + e['switching'] + e['leakage'] for e in cells_only) / grand:.1f}%",
                 mw(sum(e["leakage_ss"] for e in cells_only))])
    everything = [sums[key] for key in keys]
    rows.append(["Total", count(placed + sums["sram"]["cells"]), f"{cell_area + sums['sram']['area']:,.1f}",
                 mw(sum(e["internal"] for e in everything)), mw(sum(e["switching"] for e in everything)),
                 mw(sum(e["leakage"] for e in everything)),
                 mw(sum(e["internal"] + e["switching"] + e["leakage"] for e in everything) + fixed), "100.0%",
                 mw(sum(e["leakage_ss"] for e in everything))])
    fragments = {}
    fragments["classes"] = table(["Class", "Cells", "Area um2", "Internal", "Switching", "Leakage", "Total mW", "Share",
                                  "Leakage SS"], rows)
    physical = sums["physical"]
    fragments["classes"] += (f"\nNot in the table: {count(physical['cells'])} taps, boundary cells and fill "
                             f"({physical['area']:,.1f} um2), which draw no power.\n")
    flavour_rows = []
    for key, label in CLASSES:
        if key not in flavours:
            continue
        parts = [f"{flavour} {number:,} ({leak * 1e3:.4f})" for flavour, (number, leak) in sorted(flavours[key].items())]
        flavour_rows.append([label, ", ".join(parts)])
    fragments["flavours"] = table(["Class", "Cells by flavour (leakage at SS, mW)"], flavour_rows)
    say(f"classes add up to {figures['power_mw']:.2f} mW with {mw(fixed)} mW fixed for the macros; "
        f"standard cell area {cell_area:.2f} um2 in {placed} cells")

    # Place the setup repair buffers by the ends of their worst paths, and bin their slack at SS
    rebuffers = [row for row in read_rows(os.path.join(args.work, "rebuffers_SS.tsv"))
                 if instance_class.get(row["instance"]) == "setup"]
    if len(rebuffers) != sums["setup"]["cells"]:
        fail(f"the SS session timed {len(rebuffers)} of {sums['setup']['cells']} setup repair buffers")
    bins = {label: {"count": 0, "area": 0.0, "power": 0.0, "kept": 0.0, "driver": 0} for _, _, label in SLACK_BINS}
    bins["no path"] = {"count": 0, "area": 0.0, "power": 0.0, "kept": 0.0, "driver": 0}
    units = {}
    buses = {}
    for row in rebuffers:
        internal, switching, leakage, _, area, _ = power[row["instance"]]
        label = slack_bin(float(row["slack_ps"])) if row["slack_ps"] else "no path"
        entry = bins[label]
        entry["count"] += 1
        entry["area"] += area
        entry["power"] += internal + switching + leakage
        entry["kept"] += internal + leakage
        driver_label = slack_bin(float(row["driver_slack_ps"])) if row["driver_slack_ps"] not in ("", "INF") else "no path"
        bins[driver_label]["driver"] += 1
        if not row["slack_ps"]:
            continue
        start_unit, start_bus = unit_and_bus(row["startpoint"])
        end_unit, end_bus = unit_and_bus(row["endpoint"])
        slack = float(row["slack_ps"])
        for table_entry, key in ((units, end_unit), (buses, (start_bus, end_bus))):
            item = table_entry.setdefault(key, {"slacks": [], "power": 0.0, "sources": {}})
            item["slacks"].append(slack)
            item["power"] += internal + switching + leakage
            item["sources"][start_unit] = item["sources"].get(start_unit, 0) + 1
    rows = []
    for label in [label for _, _, label in SLACK_BINS] + ["no path"]:
        entry = bins[label]
        rows.append([label, count(entry["count"]), f"{entry['area']:.1f}", mw(entry["power"]), mw(entry["kept"]),
                     count(entry["driver"])])
    rows.append(["Total", count(len(rebuffers)), f"{sum(e['area'] for e in bins.values()):.1f}",
                 mw(sum(e["power"] for e in bins.values())), mw(sum(e["kept"] for e in bins.values())),
                 count(sum(e["driver"] for e in bins.values()))])
    fragments["rebuffer_bins"] = table(["Worst slack through (ps)", "Buffers", "Area um2", "Power mW", "Internal+leakage",
                                        "By driver's slack"], rows)
    starts = {}
    for row in rebuffers:
        if not row["slack_ps"]:
            starts[row["chain_start"]] = starts.get(row["chain_start"], 0) + 1
    fragments["rebuffer_bins"] += ("\nBuffers without a path start at: " +
                                   ", ".join(f"{name or 'nothing'} {number:,}" for name, number in sorted(starts.items())) + "\n")
    rows = []
    for unit, item in sorted(units.items(), key=lambda pair: -len(pair[1]["slacks"])):
        sources = sorted(item["sources"].items(), key=lambda pair: -pair[1])[:2]
        rows.append([unit, count(len(item["slacks"])), mw(item["power"]), f"{min(item['slacks']):.1f}",
                     f"{statistics.median(item['slacks']):.1f}", count(sum(1 for s in item["slacks"] if s >= 100.0)),
                     ", ".join(f"{name} {number:,}" for name, number in sources)])
    fragments["rebuffer_units"] = table(["Capturing unit", "Buffers", "Power mW", "Worst", "Median", "100 ps or more",
                                         "Launching units"], rows)
    rows = []
    for (start_bus, end_bus), item in sorted(buses.items(), key=lambda pair: -len(pair[1]["slacks"]))[:15]:
        rows.append([f"{start_bus} to {end_bus}", count(len(item["slacks"])), mw(item["power"]), f"{min(item['slacks']):.1f}",
                     f"{statistics.median(item['slacks']):.1f}"])
    listed = sum(len(item["slacks"]) for item in sorted(buses.values(), key=lambda item: -len(item["slacks"]))[:15])
    fragments["rebuffer_buses"] = table(["Worst path, launching to capturing bus", "Buffers", "Power mW", "Worst", "Median"],
                                        rows)
    fragments["rebuffer_buses"] += f"\nThese 15 of {len(buses)} bus pairs hold {listed:,} of the buffers.\n"
    wide = [row for row in rebuffers if row["slack_ps"] and float(row["slack_ps"]) >= 100.0 and row["driver_slack_ps"]
            not in ("", "INF") and float(row["driver_slack_ps"]) >= 100.0]
    say("setup repair buffers by worst slack through them at SS: " +
        ", ".join(f"{label} {bins[label]['count']}" for label in bins))

    # Count the hold buffers that the routed parasitics still need, by the class of the loads that they serve
    hold_names = [name for name, kind in instance_class.items() if kind == "hold"]

    def hold_estimate(path):
        loads = read_rows(path)
        served_classes = {}
        needed = {"0": set(), "5": set()}
        unchecked = set()
        stats = {}
        for row in loads:
            buffers = row["buffers"].split(",")
            for buffer in buffers:
                served_classes.setdefault(buffer, set()).add(row["class"])
            item = stats.setdefault(row["class"], {"loads": 0, "timed": 0, "slack": 0.0, "padding": 0.0, "met": 0})
            item["loads"] += 1
            if not row["slack_ps"]:
                unchecked.update(buffers)
                continue
            slack = float(row["slack_ps"])
            padding = float(row["padding_ps"])
            item["timed"] += 1
            item["slack"] += slack
            item["padding"] += padding
            if slack - padding >= 0.0:
                item["met"] += 1
            for margin, column in (("0", "kept_0ps"), ("5", "kept_5ps")):
                needed[margin].update(name for name in row[column].split(",") if name)
        # Keep the buffers of loads that this mode does not check for hold, since the shift mode may need them
        for margin in needed:
            needed[margin].update(unchecked)
        missing = set(hold_names) - set(served_classes)
        if missing:
            fail(f"{len(missing)} hold buffers serve no load in {path}, such as {sorted(missing)[0]}")

        def rank(name):
            return HOLD_CLASSES.index(name) if name in HOLD_CLASSES else len(HOLD_CLASSES)

        first = {name: min(classes, key=rank) for name, classes in served_classes.items()}
        return first, needed, unchecked, stats

    first, needed, unchecked, stats = hold_estimate(os.path.join(args.work, "hold_loads_FF.tsv"))
    _, needed_rvt, _, _ = hold_estimate(os.path.join(args.work, "hold_loads_FF_rvt_flops.tsv"))
    classes = sorted(set(first.values()), key=lambda name: HOLD_CLASSES.index(name) if name in HOLD_CLASSES else 99)
    rows = []
    need_rows = []
    for name in classes:
        members = [buffer for buffer, kind in first.items() if kind == name]
        item = stats.get(name, {"loads": 0, "timed": 0, "slack": 0.0, "padding": 0.0, "met": 0})
        timed = item["timed"]
        rows.append([name, count(len(members)), f"{sum(power[b][4] for b in members):.1f}",
                     mw(sum(sum(power[b][:3]) for b in members)), count(item["loads"]),
                     f"{item['slack'] / timed:.1f}" if timed else "-", f"{item['padding'] / timed:.1f}" if timed else "-",
                     f"{(item['slack'] - item['padding']) / timed:.1f}" if timed else "-", f"{item['met']:,} of {timed:,}"])
        need_rows.append([name, count(len(members)), count(sum(1 for b in members if b in needed["0"])),
                          count(sum(1 for b in members if b in needed["5"])),
                          count(sum(1 for b in members if b in needed_rvt["0"])),
                          count(sum(1 for b in members if b in needed_rvt["5"])),
                          count(sum(1 for b in members if b in unchecked))])
    rows.append(["Total", count(len(first)), f"{sum(power[b][4] for b in first):.1f}",
                 mw(sum(sum(power[b][:3]) for b in first)), count(sum(i["loads"] for i in stats.values())), "", "", "",
                 f"{sum(i['met'] for i in stats.values()):,} of {sum(i['timed'] for i in stats.values()):,}"])
    need_rows.append(["Total", count(len(first)), count(len(needed["0"])), count(len(needed["5"])), count(len(needed_rvt["0"])),
                      count(len(needed_rvt["5"])), count(len(unchecked))])
    if len(first) != len(hold_names):
        fail(f"{len(first)} of {len(hold_names)} hold buffers were classified")
    fragments["hold_classes"] = table(["Endpoint class", "Buffers", "Area um2", "Power mW", "Loads", "Mean slack",
                                       "Buffer delay", "Mean without", "Met without"], rows)
    fragments["hold_needed"] = table(["Endpoint class", "Buffers", "Needed, 0 ps", "Needed, 5 ps", "RVT flops, 0 ps",
                                      "RVT flops, 5 ps", "No hold check"], need_rows)
    say(f"hold buffers still needed at FF: {len(needed['0'])} of {len(first)} at 0 ps, {len(needed['5'])} at 5 ps "
        f"({len(needed_rvt['0'])} and {len(needed_rvt['5'])} with the flops in RVT)")

    # Read the what-if steps of each session
    swaps = {corner: read_rows(os.path.join(args.work, f"swaps_{corner}.tsv")) for corner in ("SS", "FF", "TT")}
    for corner, steps in swaps.items():
        if [row["step"] for row in steps] != [row["step"] for row in swaps["SS"]] or len(steps) < 2:
            fail(f"the what-if steps of {corner} differ from those of SS")

    def tt_total(row):
        return sum(float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))

    rows = []
    for index, row in enumerate(swaps["SS"]):
        tt = swaps["TT"][index]
        ff = swaps["FF"][index]
        rows.append([row["step"].replace("_", " "), count(int(row["cells"])), f"{float(row['worst_setup_ps']):.1f}",
                     f"{float(ff['worst_hold_ps']):.1f}", row["slew_violations"], row["sram_slew_ps"], mw(float(row["leakage_w"])),
                     mw(tt_total(tt)), f"{(tt_total(tt) - tt_total(swaps['TT'][0])) * 1e3:+.3f}"])
    fragments["swaps"] = table(["Step, each from the layout as built", "Cells", "Setup SS", "Hold FF", "Slew SS",
                                "SRAM slew SS", "Leakage SS mW", "TT power mW", "TT change"], rows)

    # Gather the recovery estimates
    def group_power(names):
        names = list(names)
        return (len(names), sum(power[n][4] for n in names), sum(power[n][0] + power[n][2] for n in names),
                sum(sum(power[n][:3]) for n in names), sum(power[n][3] for n in names))

    unneeded = [name for name in hold_names if name not in needed["5"]]
    unneeded_rvt = [name for name in hold_names if name not in needed_rvt["5"]]
    estimates = [("Hold buffers not needed at 0 ps", group_power(name for name in hold_names if name not in needed["0"])),
                 ("Hold buffers not needed at 5 ps", group_power(unneeded)),
                 ("Hold buffers not needed at 5 ps, RVT flops", group_power(unneeded_rvt)),
                 ("Setup repair buffers at 100 ps or more, driver too", group_power(row["instance"] for row in wide))]
    rows = []
    for label, (number, area, kept, whole, leak_ss) in estimates:
        rows.append([label, count(number), f"{area:.1f}", mw(kept), mw(whole), mw(leak_ss)])
    fragments["recovery"] = table(["Cells removed", "Cells", "Area um2", "Internal+leakage", "Whole power", "Leakage SS"],
                                  rows)

    # Write the tables and the figures
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "power_baseline.rst"), "w") as handle:
        handle.write(f"Tables of run {args.run} and sign-off {args.signoff_run}, written by scripts/power_baseline.py\n\n")
        handle.write(f"{tt_check}\n\n")
        for name, text in fragments.items():
            handle.write(f"{name}\n\n{text}\n")
    say(f"PASS, tables in {os.path.join(out_dir, 'power_baseline.rst')}")


if __name__ == "__main__":
    main()
