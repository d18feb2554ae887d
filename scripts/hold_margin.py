#!/usr/bin/env python3
"""Hold margin from two extractions"""
import argparse
import math
import sys

CLASS_ORDER = [
    "scan input from a flop",
    "scan input from scan_in",
    "port register",
    "SRAM input, window macros",
    "SRAM input, retry macros",
    "register to register",
    "SRAM output to register",
    "clock gate enable",
    "scan enable",
    "output port",
]
SMALL_SLACK_PS = 30.0
PERCENTILES = (50, 90, 99)


def fail(message):
    print(f"hold margin: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def check_spef(nets_path, spef_path):
    """Hold a SPEF to the nets of the database: same design, every wired net annotated, no foreign net, same pins"""
    design = None
    nets = {}
    with open(nets_path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("# design "):
                design = line.split()[2]
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{nets_path}:{number} is not net, wiring, terminals")
            nets[unescape(fields[0])] = (fields[1] == "wired", {unescape(pin) for pin in fields[2].split()})
    if design is None or not nets:
        fail(f"{nets_path} names no design or no nets")

    # Read the name map and the pins of each D_NET
    spef_design = None
    names = {}
    annotated = {}
    current = None
    in_map = False
    in_conn = False
    ended = False
    with open(spef_path) as spef:
        for line in spef:
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if line.strip():
                    in_map = False
                else:
                    continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*DESIGN "):
                spef_design = line.split('"')[1]
            elif line.startswith("*D_NET "):
                key = line.split()[1]
                current = unescape(names.get(key, key))
                annotated[current] = set()
                in_conn = False
                ended = False
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith("*CAP") or line.startswith("*RES"):
                in_conn = False
            elif line.startswith("*END"):
                ended = True
                current = None
            elif in_conn and current is not None and (line.startswith("*I ") or line.startswith("*P ")):
                pin = line.split()[1]
                if line.startswith("*I "):
                    instance, _, pin_name = pin.rpartition(":")
                    pin = f"{names.get(instance, instance)}/{pin_name}"
                else:
                    pin = names.get(pin, pin)
                annotated[current].add(unescape(pin))
    if spef_design is None:
        fail(f"{spef_path} has no *DESIGN line")
    if not annotated:
        fail(f"{spef_path} holds no D_NET")
    if current is not None or not ended:
        fail(f"{spef_path} ends inside a D_NET, so it is cut short")

    # Compare the nets both ways
    problems = []
    if spef_design != design:
        problems.append(f"design {spef_design} in the SPEF, {design} in the database")
    foreign = sorted(net for net in annotated if net not in nets)
    wired = [net for net, (has_wire, _) in nets.items() if has_wire]
    missing = sorted(net for net in wired if net not in annotated)
    pins = sorted(net for net, connected in annotated.items() if net in nets and connected != nets[net][1])
    print(f"hold margin: SPEF {spef_path}: {len(annotated)} D_NETs, database {len(nets)} signal nets, {len(wired)} of them wired")
    if foreign:
        problems.append(f"{len(foreign)} D_NETs name no net of the database, such as {foreign[0]}")
    if missing:
        problems.append(f"{len(missing)} of {len(wired)} wired nets have no D_NET, such as {missing[0]}")
    if pins:
        problems.append(f"{len(pins)} D_NETs connect other pins than the net, such as {pins[0]}")
    for problem in problems:
        print(f"hold margin:   {problem}")
    if problems:
        fail(f"{spef_path} is not an extraction of this database")
    print(f"hold margin: SPEF covers all {len(wired)} wired nets with the database's names and pins")


def load_slacks(path):
    slacks = {}
    with open(path) as table:
        header = None
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != 6:
                fail(f"{path}:{number} is not mode, endpoint, class, served, startpoint, slack")
            mode, endpoint, kind, served, start, slack = fields
            slacks[(mode, endpoint)] = (kind, served == "1", start, float(slack))
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def percentile(values, share):
    """Nearest-rank percentile of sorted values"""
    return values[max(0, math.ceil(share / 100.0 * len(values)) - 1)]


def row(label, differences):
    if not differences:
        return [label, "0"] + ["-"] * (len(PERCENTILES) + 2)
    values = sorted(differences)
    return [label, f"{len(values):,}", f"{values[0]:+.1f}"] + [f"{percentile(values, share):+.1f}" for share in PERCENTILES] + \
        [f"{values[-1]:+.1f}"]


def table_text(rows, header):
    widths = [max(len(str(line[column])) for line in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                             for column, (text, width) in enumerate(zip(header, widths))), rule]
    for line in rows:
        lines.append("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(line, widths))))
    lines.append(rule)
    return "\n".join(lines)


def report(flow_path, signoff_path, out_path):
    flow = load_slacks(flow_path)
    signoff = load_slacks(signoff_path)
    only = set(flow) ^ set(signoff)
    if only:
        fail(f"{len(only)} endpoints timed in one session only, such as {sorted(only)[0]}")
    header = ["Endpoints", "Count", "Least"] + [f"P{share}" for share in PERCENTILES] + ["Most"]
    lines = [f"Hold margin at FF from {flow_path} (flow) and {signoff_path} (sign-off), written by scripts/hold_margin.py",
             "Difference is the flow's FF hold slack minus sign-off's, in ps; positive means the flow is optimistic."]
    margins = {}
    for mode in ("scan_free", "func"):
        keys = [key for key in flow if key[0] == mode]
        if not keys:
            fail(f"no endpoint in {mode} mode")
        worst_flow = min(flow[key][3] for key in keys)
        worst_signoff = min(signoff[key][3] for key in keys)
        small = [key for key in keys if signoff[key][3] < SMALL_SLACK_PS]
        served = [key for key in keys if flow[key][1]]
        difference = {key: flow[key][3] - signoff[key][3] for key in keys}
        rows = [row("all endpoints", [difference[key] for key in keys]),
                row(f"sign-off slack under {SMALL_SLACK_PS:.0f} ps", [difference[key] for key in small])]
        classes = sorted({flow[key][0] for key in small},
                         key=lambda name: CLASS_ORDER.index(name) if name in CLASS_ORDER else len(CLASS_ORDER))
        for name in classes:
            rows.append(row(f"  {name}", [difference[key] for key in small if flow[key][0] == name]))
        rows.append(row("served by hold cells, any slack", [difference[key] for key in served]))
        for name in sorted({flow[key][0] for key in served},
                           key=lambda name: CLASS_ORDER.index(name) if name in CLASS_ORDER else len(CLASS_ORDER)):
            rows.append(row(f"  {name}", [difference[key] for key in served if flow[key][0] == name]))
        lines += ["", f"{mode} mode: {len(keys):,} endpoints, worst FF hold {worst_flow:.2f} ps on the flow's extraction, "
                      f"{worst_signoff:.2f} ps on sign-off's; {len(small):,} endpoints under {SMALL_SLACK_PS:.0f} ps at sign-off, "
                      f"{len(served):,} served by hold cells",
                  table_text(rows, header)]
        most = 0.0
        for label, group in ((f"under {SMALL_SLACK_PS:.0f} ps", small), ("served by hold cells", served),
                             ("of all endpoints", keys)):
            if not group:
                continue
            key = max(group, key=lambda key: difference[key])
            kind, _, start, slack = flow[key]
            lines.append(f"Most optimistic {label}: {key[1]} ({kind}) from {start}, "
                         f"flow {slack:.2f} ps, sign-off {signoff[key][3]:.2f} ps, {difference[key]:+.2f} ps")
            if group is not keys:
                most = max(most, difference[key])
        margins[mode] = most
        passed_failing = [key for key in keys if flow[key][3] >= 0.0 > signoff[key][3]]
        lines.append(f"Endpoints that meet hold on the flow's extraction and fail at sign-off: {len(passed_failing)}")
    margin = max(0, math.ceil(max(margins.values())))
    lines += ["", f"Hold margin at FF on the flow's extraction: {margin} ps (largest difference over the "
                  f"endpoints under {SMALL_SLACK_PS:.0f} ps at sign-off and those served by hold cells, both modes, "
                  "rounded up to whole ps)"]
    text = "\n".join(lines)
    with open(out_path, "w") as out:
        out.write(text + "\n")
    for line in text.split("\n"):
        print(f"hold margin: {line}" if line else "hold margin:")
    print(f"hold margin: PASS, margin {margin} ps, report in {out_path}")


def main():
    parser = argparse.ArgumentParser(description="Hold margin from two extractions")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check-spef")
    check.add_argument("--nets", required=True)
    check.add_argument("--spef", required=True)
    derive = commands.add_parser("report")
    derive.add_argument("--flow", required=True)
    derive.add_argument("--signoff", required=True)
    derive.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "check-spef":
        check_spef(arguments.nets, arguments.spef)
    else:
        report(arguments.flow, arguments.signoff, arguments.out)


main()
