#!/usr/bin/env python3
"""Integration and risk tables of a routed run"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib


def fail(text):
    sys.exit(f"measure report: FAIL, {text}")


def read(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# Write a list table as reStructuredText
def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = re.sub(r"(?<!\\)_(?=\s|$|,)", r"\\_", str(cell))
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    return "\n".join(lines) + "\n"


# Read the facts of one timing session
def read_timing(path):
    facts = {}
    for line in read(path).splitlines():
        words = line.split("\t")
        facts[words[0]] = words[1:]
    for name in ("worst_setup", "clock_flops_core_clk", "path_fanout_setup", "path_issue_decision"):
        if name not in facts:
            fail(f"{path} has no {name}")
    return facts


# Give the maximum delays of each port from a constraints file, by port name
def port_budgets(sdc_path, names):
    text = read(sdc_path).replace("\\\n", " ")
    variables = {}
    for match in re.finditer(r"^set (\w+) \[get_ports \{([^}]*)\}\]", text, re.M):
        variables[match.group(1)] = match.group(2).split()
    budgets = {}
    for match in re.finditer(r"^set_(input|output)_delay \{\*\}\$(\w+)_outside -max (\d+) (\$\w+|\[get_ports \{[^}]*\}\]|\[get_ports \S+\])",
                             text, re.M):
        direction, clock, value, target = match.groups()
        if target.startswith("$"):
            patterns = variables.get(target[1:], [])
        else:
            patterns = re.sub(r"^\[get_ports \{?|\}?\]$", "", target).split()
        if not patterns:
            fail(f"{sdc_path}: no ports behind {target}")
        for pattern in patterns:
            expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            for name in names:
                if expression.match(name):
                    budgets.setdefault(name, {})[direction] = (int(value), clock)
    return budgets


def delay(value):
    return f"{value / 1000:.1f} ns" if value >= 1000 else f"{value} ps"


def ps(value):
    return f"{float(value):.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--check-signoff", action="store_true")
    parser.add_argument("--work", default="build/measure")
    parser.add_argument("--groute-log")
    parser.add_argument("--chains")
    args = parser.parse_args()

    # Check that sign-off judged this very layout, since its parasitics and figures are read here
    report = json.loads(read(os.path.join(args.signoff_dir, "report.json")))
    with open(args.def_path, "rb") as def_file:
        digest = hashlib.sha256(def_file.read()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        fail(f"sign-off in {args.signoff_dir} judged another layout than {args.def_path} "
             f"(run the whole sign-off on it first)")
    if args.check_signoff:
        print(f"measure report: sign-off in {args.signoff_dir} judged {args.def_path}")
        return

    # Name the run by its row in the table of runs
    runs = {row["run"]: row for row in csv.DictReader(open("runs/runs.csv"))}
    for name in (args.run, args.signoff_run):
        if name not in runs:
            fail(f"run {name} is not in runs/runs.csv")
    commit = runs[args.run]["commit"]
    run_text = f"{args.run} (flow commit {commit})"
    figures = report["figures"]
    limits = tomllib.loads(read("signoff/voq_slice.limits.toml"))
    routes = json.loads(read(os.path.join(args.work, "routes.json")))
    slow = read_timing(os.path.join(args.work, "timing_SS.tsv"))
    fast = read_timing(os.path.join(args.work, "timing_FF.tsv"))
    latency = json.loads(read(os.path.join(args.work, "latency.json")))
    fragments = {}
    figure_lines = []

    def figure(name, value, source):
        figure_lines.append(f"{name}\t{value}\t{source}")

    # Check the own sessions against sign-off's worst slack
    for facts, corner in ((slow, "SS"), (fast, "FF")):
        own = float(facts["worst_setup"][0]) / 1000.0
        signed = figures[f"setup_slack_func_{corner}_ns"]
        if abs(own - signed) > 0.0005:
            fail(f"own {corner} setup slack {own:.4f} ns differs from sign-off's {signed:.4f} ns")

    # Pin groups with edge, layer and budgets
    func_names = [name for group in routes["pin_groups"].values() for name in group["names"]]
    func_budgets = port_budgets("constraints/voq_slice_func.sdc", func_names)
    shift_budgets = port_budgets("constraints/voq_slice_shift.sdc", func_names)
    order = ["ing", "ahb", "core_clk", "core_rst_n", "fab_clk", "fab_rst_n", "scan", "req", "egr0", "egr1", "egr2",
             "egr3", "ctl_wdata", "ctl", "ctl_rtn"]
    labels = {"ing": "ing\\_", "ahb": "ahb\\_", "scan": "scan_en, scan_in, scan_out", "req": "req\\_",
              "egr0": "egr0\\_", "egr1": "egr1\\_", "egr2": "egr2\\_", "egr3": "egr3\\_", "ctl_wdata": "ctl_wdata",
              "ctl": "ctl_cmd\\_, ctl_ref\\_, ctl_cmd_credit", "ctl_rtn": "ctl_rtn\\_"}
    rows = []
    for group in order + sorted(set(routes["pin_groups"]) - set(order)):
        if group not in routes["pin_groups"]:
            fail(f"pin group {group} is not in the layout")
        entry = routes["pin_groups"][group]
        budgets = shift_budgets if group == "scan" else func_budgets
        inputs = {budgets.get(name, {}).get("input") for name in entry["names"]} - {None}
        outputs = {budgets.get(name, {}).get("output") for name in entry["names"]} - {None}
        clocks = sorted({clock for _, clock in inputs | outputs})
        layers = ", ".join(f"{layer} ({count})" for layer, count in sorted(entry["layers"].items()))
        budget_in = ", ".join(sorted({delay(value) for value, _ in inputs})) or "none"
        budget_out = ", ".join(sorted({delay(value) for value, _ in outputs})) or "none"
        if group == "scan":
            budget_in += " (shift)"
            budget_out += " (shift)"
        rows.append([labels.get(group, group), "/".join(entry["edge"]), layers, entry["pins"],
                     f"{entry['low']:.1f} to {entry['high']:.1f}", ", ".join(f"{clock}_clk" for clock in clocks) or "none",
                     budget_in, budget_out])
    fragments["integration_pins"] = table(
        ["Group", "Edge", "Layer (pins)", "Pins", "Along the edge (um)", "Clock", "Input delay", "Output delay"],
        rows, [20, 8, 16, 7, 15, 10, 12, 12])
    figure("pins", sum(group["pins"] for group in routes["pin_groups"].values()), args.run)

    # Clock insertion and port register arrivals at both corners
    rows = []
    for clock in ("core_clk", "fab_clk"):
        for facts, corner in ((slow, "SS"), (fast, "FF")):
            flops = facts[f"clock_flops_{clock}"]
            ports = facts[f"clock_ports_{clock}_all"]
            macros = facts.get(f"clock_macros_{clock}")
            rows.append([clock, corner, flops[0], f"{ps(flops[1])} / {ps(flops[2])} / {ps(flops[3])}", ports[0],
                         f"{ps(ports[1])} / {ps(ports[2])} / {ps(ports[3])}",
                         f"{ps(macros[1])} to {ps(macros[3])}" if macros else "none"])
            figure(f"clock {clock} {corner} flops min/mean/max ps", "/".join(flops[1:]), args.run)
            figure(f"clock {clock} {corner} port registers min/mean/max ps", "/".join(ports[1:]), args.run)
    fragments["integration_clocks"] = table(
        ["Clock", "Corner", "Flops", "Insertion min / mean / max (ps)", "Port registers",
         "Port registers min / mean / max (ps)", "SRAM clock pins (ps)"], rows, [11, 8, 8, 20, 11, 20, 14])
    rows = []
    for interface, clock in (("ing", "core_clk"), ("req", "core_clk"), ("egr", "core_clk"), ("ctl", "core_clk"),
                             ("ahb", "fab_clk")):
        key = f"clock_ports_{clock}_{interface}"
        if key not in slow or key not in fast:
            fail(f"no port registers of {interface}")
        rows.append([f"{interface}\\_", clock, slow[key][0], f"{ps(slow[key][1])} / {ps(slow[key][2])} / {ps(slow[key][3])}",
                     f"{ps(fast[key][1])} / {ps(fast[key][2])} / {ps(fast[key][3])}"])
    fragments["integration_port_registers"] = table(
        ["Interface", "Clock", "Registers", "SS min / mean / max (ps)", "FF min / mean / max (ps)"], rows,
        [14, 14, 12, 30, 30])

    # Reserved stripes, straps and bumps
    rows = []
    for stripe in routes["stripes"]:
        rows.append([stripe["layer"], stripe["direction"], f"{stripe['origin_um']:.3f}", f"{stripe['pitch_um']:.3f}",
                     f"{stripe['period']} tracks, {stripe['period_um']:.3f} um",
                     f"{stripe['first']} to {stripe['last']}", f"{stripe['band_um']:.3f}",
                     f"{stripe['reserved']} of {stripe['tracks']} ({stripe['reserved_pct']:.1f}%)"])
    fragments["integration_stripes"] = table(
        ["Layer", "Direction", "First track (um)", "Pitch (um)", "Period", "Reserved tracks of each period",
         "Reserved band (um)", "Reserved tracks"], rows, [8, 11, 11, 9, 15, 14, 12, 20])
    rows = []
    for strap in routes["straps"]:
        rows.append([strap["layer"], strap["net"], strap["direction"], f"{strap['width_um']:.3f}",
                     f"{strap['pitch_um']:.3f}", f"{strap['first_um']:.3f}", strap["count"]])
    fragments["integration_straps"] = table(
        ["Layer", "Net", "Direction", "Width (um)", "Pitch of the net (um)", "First centre (um)", "Straps"], rows,
        [10, 10, 14, 14, 18, 18, 12])
    bumps = read("flow/bumps.tcl")
    bump = {name: float(value) for name, value in re.findall(r"^set bump_(\w+) ([\d.]+)", bumps, re.M)}
    if set(bump) != {"pitch", "width", "start"}:
        fail("flow/bumps.tcl gives no bump pitch, width and start")
    config = tomllib.loads(read("signoff/voq_slice.toml"))
    sources = config.get("power", {}).get("sources", {})

    # IR budget left to the chip
    limit_pct = float(limits["limits"]["ir_drop_pct"])
    supply_mv = 700.0
    rows = []
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        value = re.match(r"([\d.]+) %.*?([\d.]+) mV", item["text"])
        if not match or not value:
            fail(f"unread IR item {item}")
        drop_pct, drop_mv = float(value.group(1)), float(value.group(2))
        rows.append([match.group(1), f"{drop_mv:.1f} mV ({drop_pct:.2f}%)", f"{limit_pct * supply_mv / 100:.0f} mV ({limit_pct:.0f}%)",
                     f"{limit_pct * supply_mv / 100 - drop_mv:.1f} mV ({limit_pct - drop_pct:.2f}%)",
                     f"{len(sources.get(match.group(1), []))}"])
        figure(f"IR drop {match.group(1)}", f"{drop_mv} mV {drop_pct}%", args.signoff_run)
    fragments["integration_ir"] = table(
        ["Rail", "Block's drop", "Limit", "Left to the chip", "Bump feed points"], rows, [12, 22, 18, 26, 22])

    # Scan chains and the shift protocol
    chains = []
    for line in read(args.chains).splitlines():
        match = re.match(r"chain (\d+) (\w+) (\S+) (\S+) (\d+)", line)
        if match:
            chains.append(match.groups())
    if not chains:
        fail(f"no chains in {args.chains}")
    shift_sdc = read("constraints/voq_slice_shift.sdc")
    period = re.search(r"create_clock -name core_clk -period (\d+)", shift_sdc)
    if not period:
        fail("no tester period in the shift constraints")
    rows = []
    for clock in ("core_clk", "fab_clk"):
        lengths = [int(chain[4]) for chain in chains if chain[1] == clock]
        indices = [int(chain[0]) for chain in chains if chain[1] == clock]
        rows.append([clock, len(lengths), f"scan_in[{min(indices)}]" if len(indices) == 1 else f"scan_in[{max(indices)}:{min(indices)}]",
                     f"{min(lengths)} to {max(lengths)}" if min(lengths) != max(lengths) else str(min(lengths)), sum(lengths)])
    longest = max(int(chain[4]) for chain in chains)
    fragments["integration_scan"] = table(["Clock", "Chains", "Ports", "Flops a chain", "Flops"], rows, [16, 12, 24, 24, 24])
    figure("scan load", f"{longest} shifts, {longest * int(period.group(1)) / 1e6:.2f} us at {int(period.group(1)) / 1000:g} ns",
           args.run)

    # Risk 1, the return fan-out
    fanout = routes["buses"]["fanout"]
    fanout_setup = slow["path_fanout_setup"]
    fanout_hold = fast["path_fanout_hold"]
    return_setup = slow["path_return_port_setup"]
    return_hold = fast["path_return_port_hold"]
    layers = ", ".join(f"{layer} {share:.0f}%" for layer, share in fanout["layers_pct"].items() if share >= 5)
    rows = [
        ["Return bits, macro pins reached", f"{fanout['connections']} bits, {fanout['ends']} pins", args.run],
        ["Routed length of a bit's tree, mean / longest", f"{fanout['routed_mean_um']:.0f} / {fanout['routed_max_um']:.0f} um", args.run],
        ["Routed length against the shortest spanning length", f"{fanout['ratio']:.2f} (worst bit {fanout['ratio_max']:.2f})", args.run],
        ["Buffers and inverters, in all / most on one bit", f"{fanout['repeaters']} / {fanout['repeaters_max']}", args.run],
        ["Layers of the trees (5% and more)", layers, args.run],
        ["Setup slack, return flop to macro, SS (estimate)", f"{ps(fanout_setup[0])} ps, {fanout_setup[2]} cells", args.signoff_run],
        ["Hold slack, return flop to macro, FF (estimate)", f"{ps(fanout_hold[0])} ps", args.signoff_run],
        ["Setup slack, ctl_rtn_data pin to return flop, SS", f"{ps(return_setup[0])} ps", args.signoff_run],
        ["Hold slack, ctl_rtn_data pin to return flop, FF", f"{ps(return_hold[0])} ps", args.signoff_run],
    ]
    fragments["spec_risk_fanout"] = table(["Figure", "Measured", "Run"], rows, [50, 32, 18])
    for row in rows:
        figure(row[0], row[1], row[2])

    # Risk 2, the buses and the tracks
    labels = {"ingress": "ing_data pins to the write queue", "queue": "write queue to the command data flops",
              "wdata": "command data flops to the ctl_wdata pins", "return": "ctl_rtn_data pins to the return flops",
              "fanout": "return flops to the eight window macros", "read": "window macros to the egress flops",
              "egress": "egress flops to the egrN_data pins"}
    rows = []
    for key, label in labels.items():
        bus = routes["buses"][key]
        if bus["unreached"]:
            fail(f"{bus['unreached']} ends of the {key} bus reach no start")
        main_layers = ", ".join(layer for layer, share in sorted(bus["layers_pct"].items(), key=lambda item: -item[1])[:2])
        rows.append([label, bus["connections"], f"{bus['routed_mean_um']:.0f} / {bus['routed_max_um']:.0f}",
                     f"{bus['ratio']:.2f} / {bus['ratio_max']:.2f}", bus["repeaters"], main_layers])
    fragments["spec_risk_buses"] = table(
        ["Connection", "Bits", "Routed mean / longest (um)", "Against spanning length, all / worst", "Buffers and inverters",
         "Main layers"], rows, [32, 8, 16, 16, 12, 16])
    groute = read(args.groute_log)
    blocks = groute.split("Final congestion report:")
    if len(blocks) < 2:
        fail(f"no congestion report in {args.groute_log}")
    usage = dict(re.findall(r"^(M\d)\s+\d+\s+\d+\s+([\d.]+)%", blocks[-1], re.M))
    total = re.search(r"^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)", blocks[-1], re.M)
    first = re.findall(r"Overflow of the first routes: (\d+) tracks", groute)
    tightest = re.findall(r"Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)%.*?([\d.]+)% of the die", groute)
    if not usage or not total or not first or not tightest:
        fail(f"unread congestion report in {args.groute_log}")
    rows = []
    for entry in routes["track_use"]:
        layer = entry["layer"]
        region = routes["region_use"]
        columns = [region[name][layer] for name in region if name.startswith("column")]
        rows.append([layer, entry["direction"], entry["tracks"], f"{usage.get(layer, '0')}%", f"{entry['use_pct']:.1f}%",
                     f"{region['south band'][layer]:.1f}%", f"{min(columns):.1f} to {max(columns):.1f}%"])
        figure(f"track use {layer}", f"{entry['use_pct']:.1f}%", args.run)
    fragments["spec_risk_tracks"] = table(
        ["Layer", "Direction", "Free tracks", "Global route demand", "Routed, whole block", "Routed, south band",
         "Routed, over the window columns"], rows, [8, 12, 11, 15, 15, 15, 20])
    figure("global route overflow", f"{total.group(4)} (first routes {first[-1]} tracks)", args.run)
    figure("tightest global route area", f"{tightest[-1][4]}% at ({tightest[-1][0]}, {tightest[-1][1]}) um, "
           f"{tightest[-1][5]}% of the die over 100%", args.run)
    groute_text = (f"{total.group(4)} tracks of overflow after {first[-1]} in the first routes, demand "
                   f"{total.group(1)}% of all resources, tightest gcell area {tightest[-1][4]}% at "
                   f"({tightest[-1][0]}, {tightest[-1][1]}) um, {tightest[-1][5]}% of the die over 100%")

    # Risk 3, the one-cycle conflict check and issue decision
    rows = []
    for key, label in (("timer_compare", "timers to the eligible and blocked flags, a cycle ahead"),
                       ("issue_decision", "issue decision, from the flags and issued banks"),
                       ("command_register", "issue decision into the command registers"),
                       ("core_clk", "worst core_clk path")):
        facts = slow[f"path_{key}"]
        rows.append([label, f"{ps(facts[0])} ps", facts[2], re.sub(r"\$_.*|/.*", "", facts[3]),
                     re.sub(r"\$_.*|/.*", "", facts[4])])
        figure(f"slack SS {key}", f"{ps(facts[0])} ps, {facts[2]} levels", args.signoff_run)
    fragments["spec_risk_issue"] = table(["Path", "Slack at SS", "Logic levels", "From", "To"], rows, [30, 12, 10, 24, 24])

    # Risk 4, read latency of a free bank
    counts = {int(cycles): reads for cycles, reads in latency["counts"].items()}
    fewest = min(counts)
    latency_text = (f"{fewest} cycles on {counts[fewest]} reads of the latency run ({latency['run']}), "
                    f"the bench's bound of 5 held on {latency['bounded_reads']} reads that it judged free")
    figure("read latency, free bank", latency_text, "bench latency")

    # Write the fragments and print them with the figure list
    summary = {
        "run": run_text, "signoff_run": args.signoff_run, "placed_cells": figures["placed_cells"],
        "setup_slack_ps": round(figures["setup_slack_ns"] * 1000, 1), "hold_slack_ps": round(figures["hold_slack_ns"] * 1000, 1),
        "ir_drop_pct": round(figures["ir_drop_pct"], 2), "ir_drop_mv": figures["ir_drop_mv"],
        "power_mw": round(figures["power_mw"], 1), "groute": groute_text, "latency": latency_text,
        "bumps": f"{bump['width']:g} um bumps every {bump['pitch']:g} um, first at {bump['start']:g} um, VSS offset by half a pitch",
    }
    figure("placed cells", figures["placed_cells"], args.signoff_run)
    for name, text in fragments.items():
        header = f".. Generated by scripts/measure_report.py (make measure) from {run_text} and {args.signoff_run}\n\n"
        with open(os.path.join(args.work, f"{name}.rst"), "w") as out:
            out.write(header + text)
        print(f"== {name}.rst\n\n{text}")
    with open(os.path.join(args.work, "figures.tsv"), "w") as out:
        out.write("\n".join(figure_lines) + "\n")
    with open(os.path.join(args.work, "summary.json"), "w") as out:
        json.dump(summary, out, indent=1)
    print("== figures.tsv (figure, value, run)\n")
    print("\n".join(figure_lines))
    print("\n== summary\n")
    for name, value in summary.items():
        print(f"{name}: {value}")


if __name__ == "__main__":
    main()
