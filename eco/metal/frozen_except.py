#!/usr/bin/env python3
# Frozen exceptions of a metal-only ECO
"""Print the except list of a metal-only ECO configuration's [frozen] table: the registers whose logic the ECO changes, from its
spare plan: a changed end point, or for a clock gate with a new enable the registers that it clocks. The frozen check
judges logic by the registers' cones and refuses a name that matches no change, so the used spares and the clock gates
themselves, which keep their master, place and clock, are not listed; they are printed as comments with their reason.
Names are globs, with brackets escaped. The one list serves every kept key, so it names no added, removed, moved or
resized cell."""

import argparse
import re
import sys


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def nested_registers(path, gates):
    """Give the registers that the changed clock gates reach through further clock gates and clock buffers."""
    loads = {}
    outputs = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        name = name.lstrip('\\')
        pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', body))
        for pin, net in pins.items():
            loads.setdefault(net.strip(), []).append((name, cell, pin))
        if cell.startswith('ICG'):
            outputs[name] = pins.get('GCLK', '').strip()
        elif cell.startswith(('BUF', 'HB')) or name.startswith('clkbuf'):
            outputs[name] = pins.get('Y', '').strip()
    if not loads:
        sys.exit(f'frozen_except: no instances read from {path}')
    found = set()
    stack = [outputs[gate] for gate in gates if gate in outputs]
    if len(stack) != len(gates):
        sys.exit(f'frozen_except: not every changed clock gate of the plan is in {path}')
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or not net:
            continue
        seen.add(net)
        for name, cell, pin in loads.get(net, []):
            if pin == 'CLK' and cell.startswith('ICG'):
                stack.append(outputs[name])
            elif pin == 'A' and name in outputs:
                stack.append(outputs[name])
            elif pin in ('CLK', 'clk'):
                found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--plan', required=True, help='spare plan of the ECO')
    parser.add_argument('--used', required=True, help='list of the spares that the ECO uses')
    parser.add_argument('--netlist', help="the ECO's netlist, to add the registers behind clock gates and clock "
                        "buffers that a changed clock gate drives")
    arguments = parser.parse_args()
    used = []
    with open(arguments.used) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if line.startswith('#') or len(fields) < 3:
                continue
            used.append(fields[2])
    gates = set()
    registers = set()
    with open(arguments.plan) as file:
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'end' and fields[2] == 'ENA':
                gates.add(fields[1])
                registers.update(fields[4].split())
            elif fields[0] == 'end':
                registers.add(fields[1])
            elif fields[0] == 'port':
                sys.exit(f'frozen_except: the plan changes output port {fields[1]}, which a metal-only ECO does not do')
    if arguments.netlist:
        registers |= nested_registers(arguments.netlist, gates)
    if not used or not (gates or registers):
        sys.exit(f'frozen_except: no used spares in {arguments.used} or no changed end points in {arguments.plan}')
    names = sorted(escape(name) for name in registers)
    print("# Used spares, which keep their master and place and change only the wires at their pins: "
          + ' '.join(sorted(used)))
    print("# Clock gates with a new enable, whose change shows in the registers that they clock: "
          + ' '.join(sorted(gates)))
    print('except = [')
    line = '   '
    for name in names:
        item = f" '{name}',"
        if len(line) + len(item) > 118:
            print(line)
            line = '   '
        line += item
    print(line.rstrip(',') + '\n]')
    print(f'# frozen_except: {len(registers)} registers behind {len(gates)} clock gates with a new enable or changed; '
          f'{len(used)} used spares and the gates left out of the list', file=sys.stderr)


if __name__ == '__main__':
    main()
