#!/usr/bin/env python3
# Frozen exceptions of a metal-only ECO
"""Print the except list of a metal-only ECO configuration's [frozen] table: the registers whose logic the ECO changes, from its
spare plan: a changed end point, or for a clock gate with a new enable the registers that it clocks. The frozen check
judges logic by the registers' cones and refuses a name that matches no change, so the used spares and the clock gates
themselves, which keep their master, place and clock, are not listed; they are printed as comments with their reason.
Names are globs, with brackets escaped. The one list serves every kept key, so it names no added, removed, moved or
resized cell."""

import argparse
import re
import sys


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--plan', required=True, help='spare plan of the ECO')
    parser.add_argument('--used', required=True, help='list of the spares that the ECO uses')
    arguments = parser.parse_args()
    used = []
    with open(arguments.used) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if line.startswith('#') or len(fields) < 3:
                continue
            used.append(fields[2])
    gates = set()
    registers = set()
    with open(arguments.plan) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'end' and fields[2] == 'ENA':
                gates.add(fields[1])
                registers.update(fields[4].split())
            elif fields[0] == 'end':
                registers.add(fields[1])
            elif fields[0] == 'port':
                sys.exit(f'frozen_except: the plan changes output port {fields[1]}, which a metal-only ECO does not do')
    if not used or not (gates or registers):
        sys.exit(f'frozen_except: no used spares in {arguments.used} or no changed end points in {arguments.plan}')
    names = sorted(escape(name) for name in registers)
    print("# Used spares, which keep their master and place and change only the wires at their pins: "
          + ' '.join(sorted(used)))
    print("# Clock gates with a new enable, whose change shows in the registers that they clock: "
          + ' '.join(sorted(gates)))
    print('except = [')
    line = '   '
    for name in names:
        item = f" '{name}',"
        if len(line) + len(item) > 118:
            print(line)
            line = '   '
        line += item
    print(line.rstrip(',') + '\n]')
    print(f'# frozen_except: {len(registers)} registers behind {len(gates)} clock gates with a new enable or changed; '
          f'{len(used)} used spares and the gates left out of the list', file=sys.stderr)


if __name__ == '__main__':
    main()
