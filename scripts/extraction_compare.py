#!/usr/bin/env python3
"""Compare the slews of one database under two parasitic sources, pin by pin"""
import statistics
import sys


def load(path):
    slews = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"extraction compare: FAIL, {path}:{number} is not pin, cell, direction, slew")
            slews[fields[0]] = (fields[1], fields[2], float(fields[3]))
    if not slews:
        sys.exit(f"extraction compare: FAIL, {path} holds no pins")
    return slews


def limit(cell, direction):
    if cell == "port":
        return 200.0 if direction == "output" else None
    if cell.startswith("fake"):
        return 227.0 if direction == "input" else None
    return 320.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: extraction_compare.py SOURCE.tsv SIGNOFF.tsv")
    flow = load(sys.argv[1])
    signoff = load(sys.argv[2])
    label = sys.argv[1].rsplit("/", 1)[-1].removesuffix(".tsv")
    missing = set(flow) ^ set(signoff)
    if missing:
        sys.exit(f"extraction compare: FAIL, {len(missing)} pins in one table only, such as {sorted(missing)[0]}")

    # Difference over every pin, and over pins near their limit
    differences = []
    near = {"flow": 0, "signoff": 0}
    worst = {"flow": ("", 0.0, 0.0), "signoff": ("", 0.0, 0.0)}
    upper = []
    capacitance = []
    for pin, (cell, direction, slew) in flow.items():
        other = signoff[pin][2]
        if direction == "net":
            if other >= 5.0 and not cell.startswith("fake"):
                capacitance.append((other - slew) / slew)
            continue
        differences.append((other - slew, pin, cell, slew, other))
        bound = limit(cell, direction)
        if bound is None:
            continue
        for name, value in (("flow", slew), ("signoff", other)):
            if value >= 0.95 * bound:
                near[name] += 1
            if value / bound > worst[name][2]:
                worst[name] = (pin, value, value / bound)
        if other >= 0.5 * bound:
            upper.append((other - slew) / slew)
    values = sorted(difference for difference, *_ in differences)
    relative = sorted((other - slew) / slew for _, _, _, slew, other in differences if slew > 20.0)
    print(f"extraction compare: {len(values)} pins")
    print(f"  slew difference (sign-off minus {label}): mean {statistics.mean(values):.2f} ps, "
          f"99th percentile {values[int(0.99 * len(values))]:.2f} ps, max {values[-1]:.2f} ps, min {values[0]:.2f} ps")
    print(f"  relative, pins above 20 ps: mean {100 * statistics.mean(relative):.2f}%, "
          f"99th percentile {100 * relative[int(0.99 * len(relative))]:.2f}%, max {100 * relative[-1]:.2f}%")
    upper.sort()
    capacitance.sort()
    if not capacitance:
        sys.exit("extraction compare: FAIL, no net capacitance in the tables")
    print(f"  net capacitance, {len(capacitance)} nets of 5 fF or more: mean {100 * statistics.mean(capacitance):.2f}%, "
          f"95th percentile {100 * capacitance[int(0.95 * (len(capacitance) - 1))]:.2f}%, "
          f"99th percentile {100 * capacitance[int(0.99 * (len(capacitance) - 1))]:.2f}%, max {100 * capacitance[-1]:.2f}%")
    if upper:
        print(f"  relative, {len(upper)} pins at half their limit or more: mean {100 * statistics.mean(upper):.2f}%, "
              f"95th percentile {100 * upper[int(0.95 * (len(upper) - 1))]:.2f}%, "
              f"99th percentile {100 * upper[int(0.99 * (len(upper) - 1))]:.2f}%, max {100 * upper[-1]:.2f}%")
    for name in ("flow", "signoff"):
        print(f"  {label if name == 'flow' else 'sign-off'}: worst slew {worst[name][1]:.1f} ps at {worst[name][0]}, {near[name]} pins within 5% of their limit")
    print("  largest differences:")
    for difference, pin, cell, slew, other in sorted(differences, reverse=True)[:8]:
        print(f"    {pin} ({cell}): {label} {slew:.1f} ps, sign-off {other:.1f} ps, {difference:+.1f} ps")


main()
