#!/usr/bin/env python3
# Nets named by the router's markers
"""Print the signal nets that the markers of a rule check report name, one a line, so that the next held route can
route them again with the changed nets. Supply nets are left out. A report with markers but no signal net fails."""

import argparse
import re
import sys

SUPPLY = {'VDD', 'VSS'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--markers', required=True, help='rule check report of the router')
    arguments = parser.parse_args()
    with open(arguments.markers) as file:
        text = file.read()
    markers = len(re.findall(r'^violation type:', text, re.M))
    nets = set()
    for line in re.findall(r'^\s*srcs:(.*)$', text, re.M):
        for word in line.split():
            if word.startswith('net:') and word[4:] not in SUPPLY:
                nets.add(word[4:].replace('\\', ''))
    if markers and not nets:
        sys.exit(f'marker_nets: {markers} markers in {arguments.markers} name no signal net')
    for name in sorted(nets):
        print(name)


if __name__ == '__main__':
    main()
