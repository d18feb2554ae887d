#!/usr/bin/env python3
# Frozen exceptions of the spare stage
"""Print the except list of a spare configuration's [frozen] table: the spares, their ties and the fill pieces beside
them (by their prefix), and the fill cells that they replace, from the stage's list of replaced fill cells."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('replaced', help='list of the replaced fill cells, one a line')
    arguments = parser.parse_args()
    with open(arguments.replaced) as file:
        fillers = sorted(line.strip() for line in file if line.strip())
    if not fillers:
        sys.exit(f'frozen_except: no replaced fill cells in {arguments.replaced}')
    print('except = [')
    line = "    'spare_*',"
    for name in fillers:
        item = f" '{name}',"
        if len(line) + len(item) > 118:
            print(line)
            line = '   '
        line += item
    print(line.rstrip(',') + '\n]')
    print(f'# frozen_except: {len(fillers)} replaced fill cells', file=sys.stderr)


if __name__ == '__main__':
    main()
