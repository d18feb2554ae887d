#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys
from collections import Counter

ASAP7_CELL = re.compile(r'^(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$')
PHYSICAL_ONLY = ('TAPCELL', 'FILLER', 'DECAP')
FLAVOUR_NAMES = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}


def netlist_cells(path):
    # Take every instance line: a cell name, an instance name and an opening parenthesis
    cells = []
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(')
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule'}
    with open(path) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                cells.append(found.group(1))
    return cells


def def_cells(path):
    # Take the masters of the COMPONENTS section
    cells = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                found = re.match(r'^\s*-\s+\S+\s+(\S+)', line)
                if found:
                    cells.append(found.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description='Count cells by threshold flavour and check the SLVT share.')
    parser.add_argument('design', help='a Verilog netlist (.v) or a DEF (.def)')
    parser.add_argument('--limit', type=float, default=25.0, help='largest SLVT share in percent (25)')
    options = parser.parse_args()

    print(f'slvt_share: reading {options.design}')
    try:
        cells = def_cells(options.design) if options.design.endswith('.def') else netlist_cells(options.design)
    except OSError as error:
        print(f'slvt_share: FAIL, {error}')
        return 1

    # Sort cells into kinds and flavours
    flavours = Counter()
    kinds = Counter()
    macros = Counter()
    for cell in cells:
        found = ASAP7_CELL.match(cell)
        if not found:
            macros[cell] += 1
            continue
        base, flavour = found.groups()
        if base.startswith(PHYSICAL_ONLY):
            kinds['physical'] += 1
            continue
        flavours[flavour] += 1
        if base.startswith('BUF') or base.startswith('HB'):
            kinds['buffers'] += 1
        elif base.startswith('INV'):
            kinds['inverters'] += 1
        elif base.startswith(('DFF', 'SDF')):
            kinds['flops'] += 1
        elif base.startswith('ICG'):
            kinds['clock gates'] += 1
        elif base.startswith('TIE'):
            kinds['ties'] += 1

    total = sum(flavours.values())
    if total == 0:
        print('slvt_share: FAIL, no standard cell found')
        return 1

    # Report the counts
    logic = total - kinds['buffers'] - kinds['inverters']
    print(f'cells {total} (standard cells without taps, fill and macros)')
    print(f'cells without buffers and inverters {logic}')
    for kind in ('buffers', 'inverters', 'flops', 'clock gates', 'ties', 'physical'):
        print(f'{kind} {kinds[kind]}')
    print(f'macros {sum(macros.values())} ' + ' '.join(f'{name}={count}' for name, count in sorted(macros.items())))
    for flavour in ('L', 'R', 'SL', 'SRAM'):
        if flavours[flavour]:
            print(f'{FLAVOUR_NAMES[flavour]} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)')

    # Judge the SLVT share
    share = 100.0 * flavours['SL'] / total
    if share > options.limit:
        print(f'slvt_share: FAIL, SLVT is {share:.1f}% of cells, over {options.limit:g}%')
        return 1
    print(f'slvt_share: PASS, SLVT is {share:.1f}% of cells, limit {options.limit:g}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
