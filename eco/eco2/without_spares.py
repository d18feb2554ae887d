#!/usr/bin/env python3
# Netlist without its spare cells
"""Copy a flat netlist without the instances whose names start with a prefix (the unused spares and their ties),
so that a comparison with a synthesized netlist sees only the working logic."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--prefix', default='spare_')
    arguments = parser.parse_args()
    with open(arguments.netlist) as file:
        text = file.read()
    pattern = re.compile(r'^\s*\w+\s+\\?' + re.escape(arguments.prefix) + r'\S*\s*\(.*?\)\s*;\n', re.M | re.S)
    text, count = pattern.subn('', text)
    if count == 0:
        sys.exit(f'without_spares: no instance of {arguments.netlist} starts with {arguments.prefix}')
    with open(arguments.out, 'w') as file:
        file.write(text)
    print(f'without_spares: {count} instances under {arguments.prefix} left out of {arguments.out}')


if __name__ == '__main__':
    main()
