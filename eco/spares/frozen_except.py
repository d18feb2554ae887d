#!/usr/bin/env python3
# Frozen exceptions of the spare stage
"""Print the except list of a spare configuration's [frozen] table: the spares, their ties and the fill pieces beside
them, by their prefix. The fill cells that they replace, from the stage's list, are counted but not listed: the kept
keys leave fill out, and sign-off fails a listed name that matches no change."""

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
    print("except = ['spare_*']")
    print(f'# frozen_except: {len(fillers)} replaced fill cells, left out of the list', file=sys.stderr)


if __name__ == '__main__':
    main()
