#!/usr/bin/env python3
# Used spares named by the router's markers
"""Give, for each marker of a rule check report after a metal-only ECO route, the used spare at it (named by the marker, or
the used spare whose cell lies within 2 um of the marker), one instance a line. A marker with no used spare there
fails the run, since moving the choice of spares can't mend it."""

import argparse
import re
import sys

NEAR_UM = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--markers', required=True, help='rule check report of the router')
    parser.add_argument('--used', required=True, help='list of the spares that the ECO uses')
    parser.add_argument('--map', required=True, help='spare map of the spare database')
    arguments = parser.parse_args()

    places = {}
    with open(arguments.map) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if line.startswith('#') or len(fields) < 6:
                continue
            places[fields[3]] = (float(fields[4]), float(fields[5]))
    used = []
    with open(arguments.used) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if line.startswith('#') or len(fields) < 3:
                continue
            if fields[2] not in places:
                sys.exit(f'marker_spares: used spare {fields[2]} is not in {arguments.map}')
            used.append(fields[2])
    with open(arguments.markers) as file:
        text = file.read()
    markers = re.findall(r'^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)',
                         text, re.M)
    if not markers or len(markers) != len(re.findall(r'^violation type:', text, re.M)):
        sys.exit('marker_spares: the markers of the report could not be read')
    found = set()
    for kind, sources, x1, y1, x2, y2 in markers:
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        named = [name for name in re.findall(r'inst:(\S+)', sources) if name in used]
        near = sorted((abs(places[name][0] - x) + abs(places[name][1] - y), name) for name in used)
        near = [name for distance, name in near if distance <= NEAR_UM]
        chosen = (named or near)[:1]
        if not chosen:
            sys.exit(f'marker_spares: the {kind} marker at ({x:.3f}, {y:.3f}) lies at no used spare: {sources}')
        found.update(chosen)
    for name in sorted(found):
        print(name)


if __name__ == '__main__':
    main()
