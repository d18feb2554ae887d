#!/usr/bin/env python3
# Spare mapping of a graft plan
"""Map the new logic of a graft plan onto the spare cells' masters.

The new cells of the plan are copied from the patched synthesis, whose masters a metal-only change can't place. Their
logic, from the reused routed nets to the changed end points, is mapped again with ABC onto the masters of a spare
group, proved equal to the plan's logic with ABC's cec, and written as a plan whose cells name a spare kind in place
of an instance. The spares themselves are chosen later by place.
"""

import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco1'))
import graft_plan  # noqa: E402

# Spare kinds, their masters and functions; the area is the count of sites, the delay a rough SLVT x1 figure in ps
SPARE_GATES = [
    ('inv', 'INVx1_ASAP7_75t_SL', 3, 'Y=!A;', ['A'], 12),
    ('buf', 'BUFx2_ASAP7_75t_SL', 5, 'Y=A;', ['A'], 20),
    ('nand2', 'NAND2x1_ASAP7_75t_SL', 6, 'Y=!(A*B);', ['A', 'B'], 15),
    ('nor2', 'NOR2x1_ASAP7_75t_SL', 6, 'Y=!(A+B);', ['A', 'B'], 18),
    ('ao21', 'AO21x1_ASAP7_75t_SL', 6, 'Y=(A1*A2)+B;', ['A1', 'A2', 'B'], 25),
    ('oa21', 'OA21x2_ASAP7_75t_SL', 7, 'Y=(A1+A2)*B;', ['A1', 'A2', 'B'], 25),
    ('xor', 'XOR2x1_ASAP7_75t_SL', 12, 'Y=(A*!B)+(!A*B);', ['A', 'B'], 30),
]


def log(text):
    print(f'spare_plan: {text}', flush=True)


def genlib():
    lines = []
    for kind, master, area, function, pins, delay in SPARE_GATES:
        lines.append(f'GATE {kind} {area} {function}')
        for pin in pins:
            lines.append(f'  PIN {pin} UNKNOWN 1 999 {delay / 10:.1f} 0 {delay / 10:.1f} 0')
    lines.append('GATE zero 0 Y=CONST0;')
    lines.append('GATE one 0 Y=CONST1;')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--plan', required=True, help='graft plan of the patched synthesis')
    parser.add_argument('--libs', required=True, help='folder of the Liberty files')
    parser.add_argument('--out', required=True, help='spare plan to write')
    parser.add_argument('--prefix', required=True, help='start of the names of the new nets and gates')
    arguments = parser.parse_args()

    # Read the plan
    cells = []
    ends = []
    kept = []
    with open(arguments.plan) as file:
        for line in file:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if fields[0] in ('flop', 'gate'):
                sys.exit(f'spare_plan: the plan adds a {fields[0]} ({fields[1]}), which the logic spares can not give')
            if fields[0] == 'cell':
                cells.append((fields[1], fields[2], dict(item.split('=', 1) for item in fields[3].split())))
            elif fields[0] in ('end', 'port'):
                ends.append(fields)
            elif fields[0] in ('changed', 'pair', 'remove'):
                kept.append(fields)
    if not ends:
        sys.exit(f'spare_plan: no changed end point in {arguments.plan}')

    # Write the new logic as BLIF, from the reused routed nets to the nets that the end points take
    functions = graft_plan.read_functions(arguments.libs)
    names = {}

    def blif_name(reference):
        return names.setdefault(reference, f'n{len(names)}')

    outputs = sorted({fields[3] if fields[0] == 'end' else fields[2] for fields in ends})
    inputs = set()
    lines = []
    for cell, master, pins in cells:
        for pin, (code, pin_names) in functions[master].items():
            if pin not in pins:
                continue
            rows = []
            for values in itertools.product((0, 1), repeat=len(pin_names)):
                if eval(code, {}, dict(zip(pin_names, values))) & 1:
                    rows.append(''.join(str(value) for value in values) + ' 1')
            sources = [pins[input_pin] for input_pin in pin_names]
            inputs.update(source for source in sources if source.startswith('db:'))
            lines.append('.names ' + ' '.join(blif_name(source) for source in sources) + ' ' + blif_name(pins[pin]))
            lines.extend(rows)
    inputs.update(output for output in outputs if output.startswith('db:'))
    body = ['.model cone', '.inputs ' + ' '.join(blif_name(source) for source in sorted(inputs)),
            '.outputs ' + ' '.join(f'o{index}' for index in range(len(outputs))), *lines]
    for index, output in enumerate(outputs):
        body.append(f'.names {blif_name(output)} o{index}\n1 1')
    body.append('.end')
    reverse = {value: key for key, value in names.items()}

    # Map onto the spare masters and prove the result equal
    with tempfile.TemporaryDirectory() as folder:
        cone = os.path.join(folder, 'cone.blif')
        mapped = os.path.join(folder, 'mapped.blif')
        library = os.path.join(folder, 'spares.genlib')
        with open(cone, 'w') as file:
            file.write('\n'.join(body) + '\n')
        with open(library, 'w') as file:
            file.write(genlib())
        script = f'read_library {library}; read_blif {cone}; strash; dc2; map; write_blif {mapped}; cec {cone}'
        result = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True, timeout=300)
        if 'Networks are equivalent' not in result.stdout:
            sys.exit(f'spare_plan: the mapped logic was not proved equal to the plan\'s:\n{result.stdout}\n{result.stderr}')
        with open(mapped) as file:
            text = file.read()
    log(f'{len(cells)} cells of the plan mapped onto the spare masters and proved equal by cec')

    # Read the mapped gates, naming new nets after the plan's prefix
    net_of = {}
    for index, output in enumerate(outputs):
        net_of[f'o{index}'] = output
    for name, reference in reverse.items():
        if reference.startswith('db:'):
            net_of[name] = reference
    gates = []
    counter = 0
    for match in re.finditer(r'^\.gate\s+(\S+)\s+(.*)$', text, re.M):
        kind = match.group(1)
        if kind in ('zero', 'one'):
            sys.exit(f'spare_plan: the mapped logic holds a constant, which this plan does not place')
        connections = dict(item.split('=', 1) for item in match.group(2).split())
        gates.append((kind, connections))
    for kind, connections in gates:
        for pin, signal in connections.items():
            if signal not in net_of:
                counter += 1
                net_of[signal] = f'new:{arguments.prefix}net_{counter}'
    masters = {kind: master for kind, master, *_ in SPARE_GATES}
    aliases = re.findall(r'^\.names\s+(\S+)\s+(\S+)\s*\n1 1$', text, re.M)
    for source, target in aliases:
        if target in net_of and source in net_of and net_of[target] != net_of[source]:
            sys.exit(f'spare_plan: the mapped logic passes {net_of[source]} straight to {net_of[target]}, which this plan '
                     f'does not place')

    # Write the spare plan
    counts = {}
    with open(arguments.out, 'w') as file:
        file.write(f'# spare plan of {arguments.plan}, written by eco/metal/spare_plan.py\n')
        for fields in kept:
            file.write('\t'.join(fields) + '\n')
        for index, (kind, connections) in enumerate(gates, start=1):
            counts[kind] = counts.get(kind, 0) + 1
            pins = ' '.join(f'{pin}={net_of[signal]}' for pin, signal in connections.items())
            file.write(f'spare\t{arguments.prefix}gate_{index}\t{kind}\t{masters[kind]}\t{pins}\n')
        for fields in ends:
            file.write('\t'.join(fields) + '\n')
    log(f'spare plan {arguments.out}: {len(gates)} spare gates (' +
        ', '.join(f'{count} {kind}' for kind, count in sorted(counts.items())) + f') for {len(ends)} end points')


if __name__ == '__main__':
    main()
