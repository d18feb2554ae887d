#!/usr/bin/env python3
"""Judge an ECO database's timing against its base's, both timed by eco/time_modes.tcl in the same way.

Each folder holds time_func.log and time_shift.log with the lines
  time: MODE, CORNER setup S ps, tns T ps, hold H ps, tns T ps      (one for slow, one for fast)
  time: MODE, N pins over their slew limit, M over their capacitance limit
The ECO fails if any worst setup or hold slack is negative and lower than the base's (a new or deeper violation), or
if it has more slew or capacitance violations than the base. A waiver on the command line lets one figure that the
base already has negative go deeper, down to a floor, and prints it as waived. A negative slack that the base already has is printed,
since sign-off's extraction judges it. A missing log or line fails."""
import re
import sys

SLACK = re.compile(r'^time: (\w+), (slow|fast) setup (-?[\d.]+) ps, tns (-?[\d.]+) ps, hold (-?[\d.]+) ps, tns (-?[\d.]+) ps$')
LIMITS = re.compile(r'^time: (\w+), (\d+) pins over their slew limit, (\d+) over their capacitance limit$')
TOLERANCE_PS = 0.05


def read(folder, mode):
    path = f"{folder}/time_{mode}.log"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"time_compare: FAIL, {error}")
    figures = {}
    for line in lines:
        if not line.startswith('time:'):
            continue
        match = SLACK.match(line)
        if match and match.group(1) == mode:
            figures[(match.group(2), 'setup')] = float(match.group(3))
            figures[(match.group(2), 'hold')] = float(match.group(5))
            continue
        match = LIMITS.match(line)
        if match and match.group(1) == mode:
            figures['slew'] = int(match.group(2))
            figures['capacitance'] = int(match.group(3))
            continue
        sys.exit(f"time_compare: FAIL, unparsed line in {path}: {line}")
    wanted = [(c, k) for c in ('slow', 'fast') for k in ('setup', 'hold')] + ['slew', 'capacitance']
    missing = [str(key) for key in wanted if key not in figures]
    if missing:
        sys.exit(f"time_compare: FAIL, {path} lacks {', '.join(missing)}")
    return figures


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("time_compare: usage: time_compare.py BASE_FOLDER ECO_FOLDER LABEL [MODE:CORNER:KIND:FLOOR_PS]")
    base_folder, eco_folder, label = sys.argv[1:4]
    # One waiver may let a violation that the base already has go deeper, down to a floor; it is printed as waived
    waiver = None
    if len(sys.argv) == 5:
        parts = sys.argv[4].split(':')
        try:
            waiver = (parts[0], parts[1], parts[2], float(parts[3]))
        except (IndexError, ValueError):
            sys.exit(f"time_compare: FAIL, unparsed waiver {sys.argv[4]}")
        if len(parts) != 4 or waiver[:3] not in [(m, c, k) for m in ('func', 'shift') for c in ('slow', 'fast')
                                                 for k in ('setup', 'hold')]:
            sys.exit(f"time_compare: FAIL, unparsed waiver {sys.argv[4]}")
    failures = []
    waived_figures = []
    for mode in ('func', 'shift'):
        base = read(base_folder, mode)
        eco = read(eco_folder, mode)
        for corner in ('slow', 'fast'):
            for kind in ('setup', 'hold'):
                was, now = base[(corner, kind)], eco[(corner, kind)]
                note = ''
                waived = waiver and waiver[:3] == (mode, corner, kind)
                if now < 0 and now < was - TOLERANCE_PS and waived and was < 0 and now >= waiver[3]:
                    note = f' WAIVED, deeper than the base but not below the waiver floor {waiver[3]:.1f} ps'
                    waived_figures.append(f"{mode} {corner} {kind}")
                elif now < 0 and now < was - TOLERANCE_PS:
                    note = ' FAIL, a new or deeper violation'
                    failures.append(f"{mode} {corner} {kind}")
                elif now < 0:
                    note = ' (negative in the base as well; judged by sign-off)'
                print(f"time_compare: {label} {mode} {corner} {kind} {now:.1f} ps, base {was:.1f} ps{note}")
        for kind in ('slew', 'capacitance'):
            if eco[kind] > base[kind]:
                failures.append(f"{mode} {kind} violations {eco[kind]} against {base[kind]}")
    if failures:
        sys.exit(f"time_compare: {label} FAIL in {'; '.join(failures)}")
    if waived_figures:
        print(f"time_compare: {label} PASS with {', '.join(waived_figures)} waived; no other new or deeper setup, hold,"
              " slew or capacitance violation")
    else:
        print(f"time_compare: {label} PASS, no new or deeper setup, hold, slew or capacitance violation")


main()
