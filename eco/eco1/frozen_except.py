#!/usr/bin/env python3
# Frozen exceptions of a functional ECO
"""Print the except list of a sign-off configuration's [frozen] table from an ECO's graft plan.

The list names the ECO's own cells (by their prefix), its new registers, the cells whose logic it changes (for a
clock gate with a new enable, the registers that it clocks), the scan
flops whose chain input it moves to a new register, and the cells that it removes. Names are globs, with brackets
escaped.
"""

import argparse
import re
import sys


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('plan')
    parser.add_argument('--prefix', default='eco1_')
    arguments = parser.parse_args()
    groups = {'new': set(), 'logic': set(), 'chains': set(), 'removed': set()}
    with open(arguments.plan) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'flop':
                groups['new'].add(fields[1])
                groups['chains'].add(fields[6])
            elif fields[0] == 'end' and fields[2] == 'ENA':
                # A clock gate's new enable changes the logic of the registers that it clocks
                groups['logic'].update(fields[4].split())
            elif fields[0] == 'end':
                groups['logic'].add(fields[1])
            elif fields[0] == 'port':
                groups['logic'].add(fields[1])
            elif fields[0] == 'remove':
                groups['removed'].add(fields[1])
    if not groups['logic']:
        sys.exit(f'frozen_except: no changed end points in {arguments.plan}')
    names = [f'{arguments.prefix}*'] + sorted(escape(name) for name in groups['new'])
    names += sorted(escape(name) for name in groups['logic'] | groups['chains'])
    names += sorted(escape(name) for name in groups['removed'])
    print('except = [')
    line = '   '
    for name in names:
        item = f" '{name}',"
        if len(line) + len(item) > 118:
            print(line)
            line = '   '
        line += item
    print(line.rstrip(',') + '\n]')
    print(f'# frozen_except: {len(groups["new"])} new registers, {len(groups["logic"])} changed end points, '
          f'{len(groups["chains"])} chain neighbours, {len(groups["removed"])} removed cells', file=sys.stderr)


if __name__ == '__main__':
    main()
