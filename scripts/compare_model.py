#!/usr/bin/env python3
"""Compare the timing models with the routed block at the ports"""
import argparse
import sys


def say(text):
    print(f"compare model: {text}", flush=True)


# Read one session's port slacks
def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[2] not in ("setup", "hold"):
            raise ValueError(f"{path}: unread line: {line.strip()}")
        name, direction, check, value = words
        slacks[(name, check)] = (direction, None if value == "none" else float(value))
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    # Read both sides at both corners
    corners = ("slow", "fast")
    block = {corner: read_slacks(f"{args.dir}/ports_block_{corner}.txt") for corner in corners}
    model = {corner: read_slacks(f"{args.dir}/ports_model_{corner}.txt") for corner in corners}
    # Line up each port's slacks and their difference
    missing = []
    lines = []
    header = f"{'port':16} {'dir':6} {'check':5}"
    for corner in corners:
        header += f" {corner + ' block':>11} {'model':>9} {'diff':>7}"
    lines.append(header)
    largest = {}
    for key in block["slow"]:
        name, check = key
        row = f"{name:16} {block['slow'][key][0]:6} {check:5}"
        for corner in corners:
            before = block[corner].get(key, (None, None))[1]
            after = model[corner].get(key, (None, None))[1]
            if (before is None) != (after is None):
                missing.append(f"{name} {check} at {corner}: block {before}, model {after}")
            if before is None or after is None:
                row += f" {'none' if before is None else f'{before:.2f}':>11} {'none' if after is None else f'{after:.2f}':>9} {'':>7}"
                continue
            difference = after - before
            group = "scan" if name.startswith("scan_") else "interface"
            largest[group] = max(largest.get(group, 0.0), abs(difference))
            row += f" {before:11.2f} {after:9.2f} {difference:+7.2f}"
        lines.append(row)

    # Write the table
    with open(args.report, "w") as report:
        report.write("Timing models against the routed block, slack at the ports in ps (model less block)\n")
        report.write("Both sides count port delays from the clock edge at the clock port, without a driving cell, with the\n")
        report.write("functional constraints and their 5% derates applied to the model as to any cell.\n\n")
        report.write("\n".join(lines) + "\n\n")
        for group, value in sorted(largest.items()):
            report.write(f"largest difference, {group} ports: {value:.2f} ps\n")
        report.write("The scan ports are bounded with set_max_delay -ignore_clock_latency in this mode. The model folds the\n")
        report.write("clock latency into its arcs, so there it counts, and their difference is about one clock latency.\n")
        for item in missing:
            report.write(f"timed on one side only: {item}\n")
    for line in lines:
        print(line)
    for group, value in sorted(largest.items()):
        say(f"largest difference, {group} ports: {value:.2f} ps")
    say(f"table in {args.report}")
    if missing:
        for item in missing:
            say(f"FAIL timed on one side only: {item}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL, the comparison could not run: {error}")
        sys.exit(1)
