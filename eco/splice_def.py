#!/usr/bin/env python3
# Routed nets spliced into a placed DEF
"""Replace the entries of some nets in the NETS section of a placed DEF by their routed entries from another DEF of
the same design, whose connections must be the same."""

import argparse
import re
import sys


def log(text):
    print(f'splice: {text}', flush=True)


# Split a DEF into the text before NETS, the net entries by name, and the text after
def read_nets(path):
    with open(path) as file:
        text = file.read()
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        sys.exit(f'splice: no NETS section in {path}')
    entries = {}
    order = []
    for entry in re.findall(r'^ *- .*?;\n', text[start.end():end.start()], re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start.start()], start.group(0), order, entries, text[end.start():]


def connections(entry):
    return re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split('+')[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--placed', required=True, help='DEF whose nets are replaced')
    parser.add_argument('--routed', required=True, help='DEF that holds the routed nets')
    parser.add_argument('--nets', required=True, help='file of the net names to take, one a line')
    parser.add_argument('--out', required=True, help='DEF to write')
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    head, header, order, entries, tail = read_nets(arguments.placed)
    routed = read_nets(arguments.routed)[3]

    # Check and take each net
    for name in names:
        if name not in entries:
            sys.exit(f'splice: net {name} is not in {arguments.placed}')
        if name not in routed:
            sys.exit(f'splice: net {name} is not in the NETS section of {arguments.routed}')
        if sorted(connections(entries[name])) != sorted(connections(routed[name])):
            sys.exit(f'splice: net {name} has other connections in {arguments.routed}')
        # A net left with one pin, such as the output of a cell that a change leaves without loads, needs no wiring
        if '+ ROUTED' not in routed[name] and len(connections(routed[name])) > 1:
            sys.exit(f'splice: net {name} has no wiring in {arguments.routed}')
        entries[name] = routed[name]

    with open(arguments.out, 'w') as file:
        file.write(head + header + ''.join(entries[name] for name in order) + tail)
    log(f'{len(names)} routed nets of {arguments.routed} spliced into {arguments.out}')


if __name__ == '__main__':
    main()
