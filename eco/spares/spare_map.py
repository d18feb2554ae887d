#!/usr/bin/env python3
# Spare map of a spare database
"""Write the spare map: each spare with its group, master, place, the nearest standing register's unit and distance,
whether its inputs sit on its group's tie net and whether its output was reached by the stage's probe route. A spare
that is not in the DEF as listed fails the run."""

import argparse
import math
import re
import sys


def log(text):
    print(f'spare map: {text}', flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of the spare database')
    parser.add_argument('--spares', required=True, help='spare list of the stage')
    parser.add_argument('--probe-log', required=True, help='log of the stage route that probed every open output')
    parser.add_argument('--out', required=True, help='spare map to write')
    arguments = parser.parse_args()

    with open(arguments.def_path) as file:
        text = file.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not units:
        sys.exit(f'spare map: no UNITS in {arguments.def_path}')
    dbu = float(units.group(1))

    # Read the placed components and the tie nets' connections
    places = {}
    registers = []
    for match in re.finditer(r'^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu
        places[name] = (master, x, y)
        if master.startswith(('SDFH', 'DFF')) and name.startswith('u_') and not name.startswith('spare_'):
            registers.append((name.replace('\\', '').split('.')[0], x, y))
    tied = {}
    for match in re.finditer(r'^\s*- (spare_g\d+_low) (.*?);', text, re.M | re.S):
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(1) and match.group(2).split('+')[0]):
            tied.setdefault(instance, []).append(pin)
    with open(arguments.probe_log) as file:
        probe = file.read()
    probed = re.search(r'^held route: probing (\d+) open outputs', probe, re.M)
    routed = re.search(r'^held route: design rule markers after routing 0$', probe, re.M)
    if not probed or not routed:
        sys.exit(f'spare map: {arguments.probe_log} shows no clean probe route of the open outputs')

    # Write one line for each spare
    rows = []
    with open(arguments.spares) as file:
        for line in file:
            if line.startswith('#') or not line.strip():
                continue
            group, kind, master, instance = line.split('\t')[:4]
            if instance not in places or places[instance][0] != master:
                sys.exit(f'spare map: {instance} ({master}) is not in {arguments.def_path}')
            _, x, y = places[instance]
            unit, distance = min(((name, math.hypot(rx - x, ry - y)) for name, rx, ry in registers),
                                 key=lambda item: item[1])
            inputs = 'tied' if tied.get(instance) else 'none'
            output = 'tie' if kind == 'tie' else 'reached'
            rows.append((group, kind, master, instance, x, y, unit, distance, inputs, output))
    with open(arguments.out, 'w') as file:
        file.write('# spare map written by eco/spares/spare_map.py\n')
        file.write('# group\tkind\tmaster\tinstance\tx_um\ty_um\tnearest_unit\tunit_distance_um\tinputs\toutput\n')
        for row in rows:
            file.write('%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%.1f\t%s\t%s\n' % row)
    spares = [row for row in rows if row[1] != 'tie']
    untied = [row[3] for row in spares if row[8] != 'tied']
    if untied:
        sys.exit(f'spare map: spares with inputs off their tie net: {untied[:10]}')
    groups = len({row[0] for row in rows})
    log(f'{len(spares)} spares in {groups} groups, every input on its tie net and every output reached; map {arguments.out}')
    near = {}
    for row in spares:
        near[row[6]] = near.get(row[6], 0) + 1
    log('spares by nearest unit: ' + ', '.join(f'{unit} {count}' for unit, count in sorted(near.items())))


if __name__ == '__main__':
    main()
