#!/usr/bin/env python3
"""Timing exception reach report"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys

# Endpoint pins of an exception that the report lists one by one
LISTED_PINS = 20


def fail(text):
    sys.exit(f"exception report: FAIL, {text}")


def read_mode(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    mode = {"exceptions": [], "reach": {}, "notes": {}, "inside": {}, "listed": [], "untimed": {}}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            kind = row[0]
            if kind in ("mode", "sdc", "timed_endpoints"):
                mode[kind] = row[1]
            elif kind == "exception":
                line, name, sides, count, unchecked, inside, section, text = row[1:]
                mode["exceptions"].append({"line": int(line), "name": name, "sides": sides, "count": int(count),
                                           "unchecked": int(unchecked), "inside": int(inside), "section": section,
                                           "text": text})
            elif kind == "reach":
                mode["reach"].setdefault((int(row[1]), row[3]), set()).add(row[2])
                mode["notes"].setdefault(int(row[1]), {})[row[2]] = row[4]
            elif kind == "inside":
                mode["inside"].setdefault(int(row[1]), []).append(row[2:])
            elif kind == "untimed":
                mode["untimed"][int(row[1])] = int(row[2])
            elif kind == "listed":
                mode["listed"].append(row[1:])
            else:
                fail(f"{path} has an unknown line {kind}")
    for key in ("mode", "sdc", "timed_endpoints"):
        if key not in mode:
            fail(f"{path} has no {key} line, so its session did not finish")
    for exception in mode["exceptions"]:
        for kind, key in (("checked", "count"), ("unchecked", "unchecked")):
            found = len(mode["reach"].get((exception["line"], kind), ()))
            if found != exception[key]:
                fail(f"{path} lists {found} {kind} endpoints for line {exception['line']}, not {exception[key]}")
    return mode


# Sort names with their indices in numeric order
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("modes", nargs="+")
    args = parser.parse_args()

    # Read each mode's session
    modes = [read_mode(os.path.join(args.work, f"{name}.tsv")) for name in args.modes]
    print(f"exception report: {', '.join(mode['mode'] for mode in modes)} of {args.def_path} as run {args.run}")

    # Check that sign-off judged this very layout and these constraints
    if not os.path.exists(args.signoff_report):
        fail(f"{args.signoff_report} is missing")
    with open(args.signoff_report) as handle:
        report = json.load(handle)
    judged = set(report.get("inputs", {}).values())
    for path in [args.def_path] + [mode["sdc"] for mode in modes]:
        if digest(path) not in judged:
            fail(f"sign-off in {args.signoff_report} judged another {path}")
    figures = report.get("figures", {})
    for name in ("excepted_endpoints", "timed_endpoints", "exceptions"):
        if name not in figures:
            fail(f"{args.signoff_report} has no figure {name}")

    # Sum and join the reach of each mode
    lines = [f"Timing exception reach of {args.def_path} (run {args.run}), written by scripts/exception_report.py",
             "from the sessions of scripts/exception_reach.tcl.", "",
             "Timed counts the endpoints that a checked path under the exception reaches, once per exception over its",
             "setup and hold checks. Unchecked counts those that only paths meeting no check reach, such as paths from",
             "an input without an input delay. Inside counts the endpoints of paths under the exception that core_clk",
             "both launches and captures.", ""]
    rows = []
    total_timed_reach = 0
    total_matched = 0
    total_timed = 0
    total_listed = 0
    for mode in modes:
        union = set()
        timed = int(mode["timed_endpoints"])
        lines.append(f"Mode {mode['mode']}, {mode['sdc']}, {timed} timed endpoints")
        lines.append(f"  {'line':>5} {'command':<19} {'checks':<11} {'timed':>6} {'unchecked':>9} {'inside':>6}  section")
        for exception in mode["exceptions"]:
            union |= mode["reach"].get((exception["line"], "checked"), set())
            checks = exception["sides"].replace("max", "setup").replace("min", "hold")
            lines.append(f"  {exception['line']:>5} {exception['name']:<19} {checks:<11} {exception['count']:>6} "
                         f"{exception['unchecked']:>9} {exception['inside']:>6}  {exception['section']}")
            rows.append([mode["mode"], exception["line"], exception["name"], checks, exception["count"],
                         exception["unchecked"], exception["inside"], exception["section"], exception["text"]])
            total_timed_reach += exception["count"]
            total_matched += exception["count"] + exception["unchecked"]
            untimed = mode["untimed"].get(exception["line"], 0)
            if untimed:
                lines.append(f"        {untimed} of its timed endpoints are timed by no check once the false paths are in")
        for line, name, objects, section in mode["listed"]:
            lines.append(f"  {line:>5} {name:<19} {objects}  ({section}, listed, not counted)")
            rows.append([mode["mode"], line, name, "", "", "", "", section, objects])
        total_listed += len(mode["listed"])
        mode_sum = sum(exception["count"] for exception in mode["exceptions"])
        lines.append(f"  union: {len(union)} of {timed} timed endpoints ({100.0 * len(union) / timed:.1f}%) "
                     f"have a checked path under at least one exception")
        lines.append(f"  sum of the timed counts: {mode_sum}, of the timed and unchecked counts: "
                     f"{mode_sum + sum(exception['unchecked'] for exception in mode['exceptions'])}")
        lines.append("")
        print(f"exception report: {mode['mode']} union {len(union)} of {timed} timed endpoints, "
              f"{len(mode['exceptions'])} exceptions")
        total_timed += timed

    # Give the kinds of endpoint pins that each exception reaches, and every pin where they are few
    lines.append(f"Endpoint pins of each exception, each pin listed where there are {LISTED_PINS} or fewer")
    for mode in modes:
        for exception in mode["exceptions"]:
            notes = mode["notes"].get(exception["line"], {})
            kinds = {}
            for note in notes.values():
                kind = re.sub(r" of [^\s,]+", "", note)
                kinds[kind] = kinds.get(kind, 0) + 1
            summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
            lines.append(f"  {mode['mode']} line {exception['line']} {exception['name']}: {summary}")
            if len(notes) <= LISTED_PINS:
                for pin in sorted(notes, key=natural):
                    lines.append(f"    {pin} ({notes[pin]})")
    lines.append("")

    # List every path inside core_clk that an exception reaches
    lines.append("Endpoints of paths launched and captured by core_clk under an exception")
    for mode in modes:
        for exception in mode["exceptions"]:
            for pin, start, note in sorted(mode["inside"].get(exception["line"], []), key=lambda row: natural(row[0])):
                lines.append(f"  {mode['mode']} line {exception['line']} {exception['name']}: {start} to {pin} ({note})")
    lines.append("")

    # Compare with sign-off's figures, which add up over the exceptions and over the modes
    exceptions_count = sum(len(mode["exceptions"]) for mode in modes) + total_listed
    lines.append(f"Summed over every exception of every mode: {total_timed_reach} timed, "
                 f"{total_matched} timed and unchecked")
    lines.append("")
    comparison = [("excepted_endpoints", total_matched, "sum of the timed and unchecked counts over every exception"),
                  ("timed_endpoints", total_timed, "sum of the modes' timed endpoints"),
                  ("exceptions", exceptions_count, "exceptions and listed commands of every mode")]
    lines.append(f"Sign-off's figures in {args.signoff_report}, which add up over the exceptions and the modes, so that")
    lines.append("an endpoint counts once for every exception and mode that reach it. The unions above count it once a mode.")
    mismatch = []
    for name, own, how in comparison:
        signed = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
        lines.append(f"  {name}: sign-off {signed}, here {own} ({how})")
        print(f"exception report: sign-off's {name} {signed}, here {own} as the {how}")
        if own != signed:
            mismatch.append(name)

    # Write the report and the table
    with open(os.path.join(args.work, "exceptions.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.work, "exceptions.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "line", "command", "checks", "timed_endpoints", "unchecked_endpoints", "inside_core_clk",
                         "section", "text"])
        writer.writerows(rows)
    print(f"exception report: {args.work}/exceptions.rpt and {args.work}/exceptions.csv")
    if mismatch:
        fail(f"{', '.join(mismatch)} differ from sign-off's on the layout that it judged")
    print("exception report: PASS")


if __name__ == "__main__":
    main()
