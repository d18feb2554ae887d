#!/usr/bin/env python3
# Netlist without its spare cells
"""Copy a flat netlist without the instances whose names start with a prefix (the unused spares and their ties),
so that a comparison with a synthesized netlist sees only the working logic. Spares that an earlier ECO uses are
working logic and stay."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--keep', help='file of the spares, one a line, that earlier ECOs use and that stay')
    arguments = parser.parse_args()
    keep = set()
    if arguments.keep:
        with open(arguments.keep) as file:
            keep = {line.strip() for line in file if line.strip()}
    with open(arguments.netlist) as file:
        text = file.read()
    pattern = re.compile(r'^\s*\w+\s+\\?(' + re.escape(arguments.prefix) + r'\S*)\s*\(.*?\)\s*;\n', re.M | re.S)
    kept = set()

    # drop an unused spare, keep a used one
    def drop(match):
        if match.group(1) in keep:
            kept.add(match.group(1))
            return match.group(0)
        return ''

    text, count = pattern.subn(drop, text)
    count -= len(kept)
    if kept != keep:
        sys.exit(f'without_spares: {sorted(keep - kept)} are not instances of {arguments.netlist}')
    if count == 0:
        sys.exit(f'without_spares: no instance of {arguments.netlist} starts with {arguments.prefix}')
    with open(arguments.out, 'w') as file:
        file.write(text)
    print(f'without_spares: {count} instances under {arguments.prefix} left out of {arguments.out}, {len(kept)} used ones kept')


if __name__ == '__main__':
    main()
