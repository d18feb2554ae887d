#!/usr/bin/env python3
# Spare places named by the router's markers
"""Give, for each marker of a rule check report, the spare that it names (a spare instance, or the spare nearest to
the marker of the groups whose tie or probe nets it names) with its place, as lines of instance, x and y in microns. A
marker that names no spare fails the run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--markers', required=True, help='rule check report of the router')
    parser.add_argument('--spares', required=True, help='spare list of the placement')
    arguments = parser.parse_args()

    cells = []
    with open(arguments.spares) as file:
        for line in file:
            if line.startswith('#') or not line.strip():
                continue
            group, kind, master, instance, x, y = line.split('\t')[:6]
            cells.append((group, instance, float(x), float(y)))
    with open(arguments.markers) as file:
        text = file.read()
    markers = re.findall(r'^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)',
                         text, re.M)
    if len(markers) != len(re.findall(r'^violation type:', text, re.M)):
        sys.exit('marker_places: a marker of the report could not be read')
    places = {}
    for kind, sources, x1, y1, x2, y2 in markers:
        x = (float(x1) + float(x2)) / 2
        y = (float(y1) + float(y2)) / 2
        instances = re.findall(r'inst:(spare_g\d+_\S+)', sources)
        groups = re.findall(r'net:(spare_g\d+)_', sources)
        if instances:
            chosen = [cell for cell in cells if cell[1] == instances[0]]
        else:
            members = [cell for cell in cells if cell[0] in groups]
            chosen = sorted(members, key=lambda cell: abs(cell[2] - x) + abs(cell[3] - y))[:1]
        if not chosen:
            sys.exit(f'marker_places: the {kind} marker at ({x:.3f}, {y:.3f}) names no spare: {sources}')
        group, instance, cell_x, cell_y = chosen[0]
        places[instance] = (cell_x, cell_y)
    for instance, (x, y) in sorted(places.items()):
        print(f'{instance} {x:.3f} {y:.3f}')


if __name__ == '__main__':
    main()
