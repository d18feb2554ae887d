#!/usr/bin/env python3
# Graft plan of a functional ECO
"""Compare a routed netlist with the synthesis of the patched RTL and plan the graft.

Both netlists are simulated on the same random values of their registers, ports and macro outputs. An end point
(register input, clock gate enable, macro input or output port) whose values differ has changed. Its cone is copied
from the patched synthesis, down to nets whose values a net of the routed netlist already has. The plan also lists the
registers that only the patch has, and the cells of the routed netlist that the change leaves without loads.
"""

import argparse
import glob
import gzip
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile

# Random vectors: half uniform, half in blocks where each source leans to 0 or to 1
WIDTH = 1 << 16
BLOCK = 1 << 12
MASK = (1 << WIDTH) - 1

# Reuse a routed net only for values that both values of its bits show often enough
MIN_ONES = 64

FLOP = re.compile(r'^(DFFHQN|SDFH)')
CLOCK_GATE = re.compile(r'^ICG')
TIE = re.compile(r'^TIE(HI|LO)')
MACRO = re.compile(r'^fake')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?([\w, ]+);', re.M)


def log(text):
    print(f'graft_plan: {text}', flush=True)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def register_name(instance):
    return instance.split('$')[0]


# Read each output pin's Boolean function from the libraries
def read_functions(lib_dir):
    functions = {}
    files = sorted(glob.glob(f'{lib_dir}/asap7sc7p5t_*_SS_*.lib*'))
    if not files:
        sys.exit(f'graft_plan: no libraries in {lib_dir}')
    for path in files:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            cell = cell_match.group(1)
            end = text.find('\n  cell (', cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split('timing')[0])
                if direction and direction.group(1) == 'output' and function:
                    functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {}
        for pin, function in pins.items():
            expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
            compiled[cell][pin] = (compile(expression, f'{cell}/{pin}', 'eval'), sorted(set(re.findall(r'[A-Za-z_]\w*', function))))
    return compiled


# Read a flat netlist into instances and ports
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    module = re.search(r'\bmodule\s+voq_slice\s*\((.*?)\)\s*;', text, re.S)
    if not module:
        sys.exit(f'graft_plan: no module voq_slice in {path}')
    body = text[module.end():text.rindex('endmodule')]
    aliases = {}
    for match in re.finditer(r'^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]$.]+)\s*;', body, re.M):
        aliases[clean(match.group(1))] = clean(match.group(2))
    if len(aliases) != len(re.findall(r'^\s*assign\b', body, re.M)):
        sys.exit(f'graft_plan: {path} has assign statements other than one net to another')
    body = re.sub(r'^\s*assign\b.*$', '', body, flags=re.M)
    ports = {}
    for match in PORT.finditer(body):
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = name.strip()
            if not name:
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ('input', 'output', 'wire', 'module', 'endmodule'):
            continue
        connections = {}
        for pin_match in PIN.finditer(pins):
            pin, value = pin_match.group(1), pin_match.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                bits = [clean(bit) for bit in re.findall(r'\\\S+|[^\s,{}]+', value[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            else:
                connections[pin] = clean(value)
        instances[name] = (master, connections)
    return ports, instances, aliases


# Sort instances into kinds and find each net's driver and loads
class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.ports, self.instances, self.aliases = read_netlist(path)
        for port in self.aliases:
            if self.ports.get(port) != 'output':
                sys.exit(f'graft_plan: {path} assigns {port}, which is not an output port')
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(master)
            outputs = self.output_pins(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        sys.exit(f'graft_plan: net {net} has two drivers in {path}')
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if kind == 'flop':
                register = register_name(name)
                if register in self.registers:
                    sys.exit(f'graft_plan: register {register} appears twice in {path}')
                self.registers[register] = name
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads.setdefault(self.aliases.get(port, port), []).append(('port', port))
        log(f'{path}: {len(self.instances)} instances, {len(self.registers)} registers, {len(self.ports)} port bits')

    def kind(self, master):
        if FLOP.match(master):
            return 'flop'
        if CLOCK_GATE.match(master):
            return 'gate'
        if MACRO.match(master):
            return 'macro'
        if TIE.match(master):
            return 'tie'
        if PHYSICAL.match(master):
            return 'physical'
        if master not in self.functions:
            sys.exit(f'graft_plan: no function for cell {master} in {self.path}')
        return 'logic'

    def output_pins(self, master, pins):
        kind = self.kind(master)
        if kind == 'flop':
            return {'QN', 'Q'}
        if kind == 'gate':
            return {'GCLK'}
        if kind == 'tie':
            return {'H', 'L'}
        if kind == 'macro':
            return {pin for pin in pins if pin.startswith(('rd_out', 'rdata_out'))}
        if kind == 'physical':
            return set()
        return set(self.functions[master])

    # Give the registers and macros that each clock gate clocks, through clock buffers and inverters
    def gate_sinks(self):
        sinks = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(master) != 'gate':
                continue
            found = set()
            stack = [pins['GCLK']]
            while stack:
                net = stack.pop()
                for load, pin in self.loads.get(net, []):
                    if load == 'port':
                        continue
                    load_master, load_pins = self.instances[load]
                    kind = self.kind(load_master)
                    if kind == 'flop' and pin == 'CLK':
                        found.add(register_name(load))
                    elif kind == 'macro':
                        found.add(f'macro:{load}')
                    elif kind == 'gate' and pin == 'CLK':
                        found.add(f'gate:{load}')
                    elif kind == 'logic' and re.match(r'^(BUF|INV|CKINV)', load_master):
                        stack.extend(load_pins[output] for output in self.output_pins(load_master, load_pins))
            sinks[name] = found
        return sinks

    # Give the end points: register inputs, clock gate enables, macro inputs and output ports
    def end_points(self, gate_names=None):
        points = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(master)
            if kind == 'flop':
                points[f'reg:{register_name(name)}'] = pins.get('D')
            elif kind == 'gate':
                if gate_names is None:
                    points[f'gate:{name}'] = pins.get('ENA')
                elif gate_names.get(name):
                    points[f'gate:{gate_names[name]}'] = pins.get('ENA')
            elif kind == 'macro':
                for pin, net in pins.items():
                    if pin not in self.output_pins(master, pins) and not pin.startswith('clk'):
                        points[f'macro:{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[f'port:{port}'] = self.aliases.get(port, port)
        return points

    # Simulate every net from the sources' values
    def simulate(self, sources):
        values = {}
        order = []
        for net, (name, pin) in self.driver.items():
            if name == 'port':
                values[net] = sources.value(f'port:{net}')
                continue
            master, pins = self.instances[name]
            kind = self.kind(master)
            if kind == 'flop':
                values[net] = sources.value(f'reg:{register_name(name)}')
            elif kind == 'macro':
                values[net] = sources.value(f'macro:{name}/{pin}')
            elif kind == 'gate':
                values[net] = sources.value(f'gate:{name}')
            elif kind == 'tie':
                values[net] = MASK if pin == 'H' else 0
            else:
                order.append(net)
        visiting = set()
        for start in order:
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.instances[name]
                code, inputs = self.functions[master][pin]
                unknown = [input_pin for input_pin in inputs if input_pin not in pins]
                if unknown:
                    sys.exit(f'graft_plan: {name} ({master}) has no net on {unknown} in {self.path}')
                missing = [pins[input_pin] for input_pin in inputs if pins[input_pin] not in values]
                if missing and net in visiting:
                    sys.exit(f'graft_plan: combinational loop through {net} in {self.path}')
                if missing:
                    visiting.add(net)
                    for input_net in missing:
                        if input_net not in self.driver:
                            values[input_net] = 0
                            log(f'note: undriven net {input_net} of {self.path} reads 0')
                        else:
                            stack.append(input_net)
                    continue
                environment = {input_pin: values[pins[input_pin]] for input_pin in inputs}
                values[net] = eval(code, {}, environment) & MASK
                visiting.discard(net)
                stack.pop()
        return values


# Write the cone of an end point as BLIF, its sources as inputs named by key
def write_cone(netlist, net, path, names, declared=()):
    lines = []
    inputs = {}
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        name, pin = netlist.driver.get(current, (None, None))
        if name is None:
            sys.exit(f'graft_plan: net {current} of {netlist.path} has no driver')
        if name == 'port':
            inputs[current] = f'port:{current}'
            continue
        master, pins = netlist.instances[name]
        kind = netlist.kind(master)
        if kind == 'flop':
            inputs[current] = f'reg:{register_name(name)}'
        elif kind == 'macro':
            inputs[current] = f'macro:{name}/{pin}'
        elif kind == 'gate':
            inputs[current] = f'gate:{name}'
        elif kind == 'tie':
            lines.append(f'.names n_{names.setdefault(current, len(names))}' + ('\n1' if pin == 'H' else ''))
        else:
            code, pin_names = netlist.functions[master][pin]
            input_nets = [pins[input_pin] for input_pin in pin_names]
            rows = []
            for values in itertools.product((0, 1), repeat=len(pin_names)):
                if eval(code, {}, dict(zip(pin_names, values))) & 1:
                    rows.append(''.join(str(value) for value in values) + ' 1')
            header = ' '.join(f'n_{names.setdefault(input_net, len(names))}' for input_net in input_nets)
            lines.append(f'.names {header} n_{names.setdefault(current, len(names))}'.replace('  ', ' '))
            lines.extend(rows)
            stack.extend(input_nets)
    for current, key in inputs.items():
        lines.append(f'.names {sanitize(key)} n_{names.setdefault(current, len(names))}\n1 1')
    body = [f'.model cone', '.inputs ' + ' '.join(sorted(sanitize(key) for key in set(inputs.values()) | set(declared))),
            '.outputs end',
            *lines, f'.names n_{names.setdefault(net, len(names))} end\n1 1', '.end']
    with open(path, 'w') as file:
        file.write('\n'.join(body) + '\n')
    return set(inputs.values())


def sanitize(key):
    return re.sub(r'[^A-Za-z0-9_]', lambda match: f'_{ord(match.group(0)):02x}', key)


# Prove an end point equal in both netlists with the combinational equivalence check of ABC
def prove_equal(routed, routed_net, patched, patched_net, folder):
    routed_path = os.path.join(folder, 'routed.blif')
    patched_path = os.path.join(folder, 'patched.blif')
    routed_inputs = write_cone(routed, routed_net, routed_path, {})
    patched_inputs = write_cone(patched, patched_net, patched_path, {})
    if routed_inputs != patched_inputs:
        write_cone(routed, routed_net, routed_path, {}, patched_inputs)
        write_cone(patched, patched_net, patched_path, {}, routed_inputs)
    result = subprocess.run(['yosys-abc', '-c', f'cec -C 100000 {routed_path} {patched_path}'],
                            capture_output=True, text=True, timeout=300)
    if 'Networks are equivalent' in result.stdout:
        return True
    if 'NOT EQUIVALENT' in result.stdout or 'are NOT' in result.stdout:
        return False
    sys.exit(f'graft_plan: the equivalence check of a cone gave no answer:\n{result.stdout}\n{result.stderr}')


# Random values of each source, the same for both netlists
class Sources:
    def __init__(self, seed):
        self.seed = seed
        self.values = {}

    def value(self, key):
        if key not in self.values:
            generator = random.Random(f'{self.seed}:{key}')
            value = generator.getrandbits(WIDTH // 2)
            for block in range(WIDTH // 2 // BLOCK):
                a, b, c = (generator.getrandbits(BLOCK) for _ in range(3))
                leaning = a & b & c if generator.random() < 0.5 else a | b | c
                value |= leaning << (WIDTH // 2 + block * BLOCK)
            self.values[key] = value
        return self.values[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--routed', required=True, help='netlist of the routed database')
    parser.add_argument('--patched', required=True, help='synthesis of the patched RTL')
    parser.add_argument('--libs', required=True, help='folder of the Liberty files')
    parser.add_argument('--prefix', default='eco1_', help='name prefix of the new cells and nets')
    parser.add_argument('--plan', required=True, help='plan to write')
    parser.add_argument('--seed', default='eco1')
    parser.add_argument('--scope', nargs='+', required=True,
                        help='starts of the register, clock gate and port names (port:NAME) that the patch may change')
    arguments = parser.parse_args()

    # Read and simulate both netlists
    functions = read_functions(arguments.libs)
    routed = Netlist(arguments.routed, functions)
    patched = Netlist(arguments.patched, functions)
    sources = Sources(arguments.seed)
    routed_values = routed.simulate(sources)
    patched_values = patched.simulate(sources)
    log(f'simulated {WIDTH} vectors on {len(routed_values)} and {len(patched_values)} nets')

    # Pair the clock gates by the registers that they clock
    # Synthesis numbers its own clock gates in order, so a gate that the patch adds renames the later ones. A gate
    # of the patch is the routed gate that clocks the same registers, or that clocks all of the routed registers
    # among its own. A gate that clocks only new registers is new.
    added_registers = sorted(set(patched.registers) - set(routed.registers))
    routed_sinks = routed.gate_sinks()
    patched_sinks = patched.gate_sinks()
    gate_names = {}
    for name in sorted(patched_sinks):
        sinks = {sink for sink in patched_sinks[name] if sink not in added_registers}
        candidates = [other for other in sorted(routed_sinks) if routed_sinks[other] and
                      {sink for sink in routed_sinks[other] if not sink.startswith('gate:')} ==
                      {sink for sink in sinks if not sink.startswith('gate:')}]
        if name in candidates:
            gate_names[name] = name
        elif len(candidates) == 1:
            gate_names[name] = candidates[0]
        elif not [sink for sink in sinks if not sink.startswith('gate:')]:
            gate_names[name] = None
        else:
            sys.exit(f'graft_plan: clock gate {name} of the patched synthesis pairs with {candidates or "no routed gate"}')
    paired = [routed_name for routed_name in gate_names.values() if routed_name]
    if len(paired) != len(set(paired)):
        sys.exit('graft_plan: two clock gates of the patched synthesis pair with one routed gate')
    new_gates = sorted(name for name, routed_name in gate_names.items() if routed_name is None)
    log(f'{len(paired)} clock gates paired, {len(new_gates)} new: {" ".join(new_gates)}')

    # Compare the end points
    routed_points = routed.end_points()
    patched_points = patched.end_points(gate_names)
    removed_registers = sorted(set(routed.registers) - set(patched.registers))
    if removed_registers:
        sys.exit(f'graft_plan: the patch removes registers {removed_registers[:10]}, which this plan does not do')
    unmatched = sorted(key for key in patched_points
                       if key not in routed_points and not (key.startswith('reg:') and key[4:] in added_registers))
    if unmatched:
        sys.exit(f'graft_plan: end points of the patched synthesis missing from the routed netlist: {unmatched[:10]}')
    # An end point outside the scope may differ where both syntheses are right, since synthesis may use states that
    # never occur. Those keep their routed logic, and the equivalence check of the result judges them.
    def in_scope(key):
        kind, name = key.split(':', 1)
        if kind == 'port':
            return any(name.startswith(start[5:]) for start in arguments.scope if start.startswith('port:'))
        if kind == 'gate':
            return any(in_scope(f'reg:{sink}') for sink in routed_sinks.get(name, ()) if ':' not in sink)
        return any(name.startswith(start) for start in arguments.scope if not start.startswith('port:'))

    changed = []
    outside = []
    for key in sorted(patched_points):
        if key.startswith('reg:') and key[4:] in added_registers:
            continue
        if patched_values.get(patched_points[key], 0) != routed_values.get(routed_points[key], 0):
            (changed if in_scope(key) else outside).append(key)
    # Prove the end points in the scope that simulation found equal, since a difference may need rarer values
    # The check must first refuse an end point that simulation found changed, or it proves nothing.
    proved = 0
    with tempfile.TemporaryDirectory() as folder:
        if changed:
            if prove_equal(routed, routed_points[changed[0]], patched, patched_points[changed[0]], folder):
                sys.exit(f'graft_plan: the equivalence check called {changed[0]} unchanged, which simulation shows changed')
            log(f'the equivalence check refuses {changed[0]}, which simulation shows changed')
        for key in sorted(patched_points):
            if key in changed or key in outside or not in_scope(key):
                continue
            if key.startswith('reg:') and key[4:] in added_registers:
                continue
            if prove_equal(routed, routed_points[key], patched, patched_points[key], folder):
                proved += 1
            else:
                changed.append(key)
                log(f'changed where simulation found no difference: {key}')
    changed.sort()
    log(f'{proved} end points in the scope proved unchanged')
    log(f'{len(changed)} end points changed, {len(added_registers)} registers added, '
        f'{len(outside)} end points outside the scope differ and keep their routed logic')
    for key in outside:
        log(f'outside the scope, kept: {key}')

    # Index the routed nets by value, preferring the shallowest driver
    depth = {}
    def net_depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            name, pin = routed.driver.get(current, ('port', current))
            if name == 'port' or routed.kind(routed.instances[name][0]) != 'logic':
                depth[current] = 0
                stack.pop()
                continue
            master, pins = routed.instances[name]
            inputs = [pins[input_pin] for input_pin in functions[master][pin][1]]
            waiting = [input_net for input_net in inputs if input_net not in depth]
            if waiting:
                stack.extend(waiting)
                continue
            depth[current] = 1 + max((depth[input_net] for input_net in inputs), default=0)
            stack.pop()
        return depth[net]

    by_value = {}
    for net, value in routed_values.items():
        name, pin = routed.driver.get(net, ('port', net))
        if name != 'port':
            kind = routed.kind(routed.instances[name][0])
            if kind == 'gate':
                continue
        else:
            # Every input port meets logic through a port buffer, which new logic reads too
            continue
        if net in ('core_clk', 'fab_clk', 'scan_en') or net.startswith('scan_in'):
            continue
        ones = bin(value).count('1')
        if ones < MIN_ONES or WIDTH - ones < MIN_ONES:
            continue
        key = (net_depth(net), name == 'port', net)
        if value not in by_value or key < by_value[value][0]:
            by_value[value] = (key, net)

    # Copy the changed cones from the patched synthesis
    # A routed net is reused only where the equivalence check proves it equal to the patched net.
    cells = []
    flops = []
    made = {}
    counter = [0]
    reused = set()

    def graft(net):
        if net in made:
            return made[net]
        value = patched_values.get(net)
        name, pin = patched.driver.get(net, (None, None))
        if name is None:
            sys.exit(f'graft_plan: net {net} of the patched synthesis has no driver')
        kind = 'port' if name == 'port' else patched.kind(patched.instances[name][0])
        if kind == 'flop' and register_name(name) in added_registers:
            reference = f'new:{arguments.prefix}q_{register_name(name)}'
            made[net] = reference
            master, pins = patched.instances[name]
            record = [name, master, None, None, reference]
            flops.append(record)
            record[2] = clock_of(pins['CLK'])
            record[3] = graft(pins['D'])
            return reference
        if value in by_value and prove_equal(routed, by_value[value][1], patched, net, proof_folder):
            reference = f'db:{by_value[value][1]}'
            reused.add(by_value[value][1])
            made[net] = reference
            return reference
        if value in by_value:
            refused_reuse.append(net)
        if kind in ('port', 'flop', 'macro', 'gate'):
            sys.exit(f'graft_plan: {kind} output {net} ({name}) has no net of equal value in the routed netlist')
        master, pins = patched.instances[name]
        counter[0] += 1
        cell = f'{arguments.prefix}cell_{counter[0]}'
        outputs = patched.output_pins(master, pins)
        connections = {}
        for output in sorted(outputs):
            if output in pins:
                connections[output] = f'new:{arguments.prefix}net_{counter[0]}_{output}'
                made[pins[output]] = connections[output]
        for input_pin in sorted(set(pins) - outputs):
            connections[input_pin] = graft(pins[input_pin])
        cells.append((cell, master, connections))
        return made[net]

    # Give a clock pin's net: a paired gate's clock tree, or a new gate, grafted once
    gates = {}
    def clock_of(net):
        name, pin = patched.driver.get(net, (None, None))
        if name is None or name == 'port' or patched.kind(patched.instances[name][0]) != 'gate':
            sys.exit(f'graft_plan: a new register is clocked by {net}, which no clock gate drives')
        if gate_names[name]:
            return f'tree:{gate_names[name]}'
        if name not in gates:
            master, pins = patched.instances[name]
            reference = f'new:{arguments.prefix}gclk_{counter[0] + 1}'
            counter[0] += 1
            gates[name] = [f'{arguments.prefix}gate_{counter[0]}', master, None, None, reference, None]
            gates[name][2] = graft(pins['ENA'])
            # Every clock gate of the layout opens on the scan enable in shift, which the graft connects
            gates[name][3] = 'scan'
            gates[name][5] = clock_of(pins['CLK'])
        return gates[name][4]

    ends = []
    refused_reuse = []
    with tempfile.TemporaryDirectory() as proof_folder:
        for key in changed:
            ends.append((key, graft(patched_points[key])))
    if refused_reuse:
        log(f'{len(refused_reuse)} routed nets of equal simulated values were not proved equal, so their logic is copied')

    # Find the routed cells that the new end point nets leave without loads
    loads = {net: len(items) for net, items in routed.loads.items()}
    for net in reused:
        loads[net] = loads.get(net, 0) + 1
    # An output port keeps its buffer, whose input takes the new logic
    def losing_net(key):
        net = routed_points[key]
        if not key.startswith('port:'):
            return net
        name, pin = routed.driver.get(net, ('port', net))
        master = routed.instances[name][0] if name != 'port' else ''
        if not re.match(r'^(BUF|HB)', master):
            sys.exit(f'graft_plan: output port {key[5:]} has no buffer to take the new logic')
        return routed.instances[name][1]['A']

    for key, reference in ends:
        loads[losing_net(key)] -= 1
    removed = []
    queue = [losing_net(key) for key, _ in ends]
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in routed.driver:
            continue
        name, pin = routed.driver[net]
        if name == 'port' or name in removed:
            continue
        master, pins = routed.instances[name]
        if routed.kind(master) not in ('logic', 'tie'):
            continue
        outputs = routed.output_pins(master, pins)
        if any(loads.get(pins[output], 0) > 0 for output in outputs if output in pins):
            continue
        if any(pins[input_pin] in routed.ports for input_pin in set(pins) - outputs):
            continue
        removed.append(name)
        for input_pin in sorted(set(pins) - outputs):
            loads[pins[input_pin]] -= 1
            queue.append(pins[input_pin])

    # Give the routed register of the same name with the nearest bit, beside which a new register is placed
    def neighbour_of(name):
        match = re.match(r'^(.*)\[(\d+)\]$', register_name(name))
        if not match:
            sys.exit(f'graft_plan: new register {name} has no bit index to find a neighbour by')
        base, bit = match.group(1), int(match.group(2))
        bits = []
        for register in routed.registers:
            other = re.match(r'^(.*)\[(\d+)\]$', register)
            if other and other.group(1) == base:
                bits.append((abs(int(other.group(2)) - bit), int(other.group(2)), register))
        if not bits:
            sys.exit(f'graft_plan: new register {name} has no routed register of its name')
        return routed.registers[min(bits)[2]]

    # Write the plan
    with open(arguments.plan, 'w') as file:
        file.write(f'# graft plan: {arguments.routed} to {arguments.patched}, written by eco/eco1/graft_plan.py\n')
        for key in changed:
            file.write(f'changed\t{key}\n')
        for name in sorted(gate_names):
            routed_name = gate_names[name] or (gates[name][0] if name in gates else '')
            file.write(f'pair\t{name}\t{routed_name}\n')
        for name, master, enable, scan_enable, reference, clock in gates.values():
            file.write(f'gate\t{name}\t{master}\t{enable}\t{scan_enable}\t{reference}\t{clock}\n')
        for name, master, clock, data, reference in flops:
            file.write(f'flop\t{name}\t{master}\t{data}\t{reference}\t{clock}\t{neighbour_of(name)}\n')
        for cell, master, connections in cells:
            file.write(f'cell\t{cell}\t{master}\t' + ' '.join(f'{pin}={net}' for pin, net in connections.items()) + '\n')
        for key, reference in ends:
            kind, name = key.split(':', 1)
            if kind == 'reg':
                file.write(f'end\t{routed.registers[name]}\tD\t{reference}\n')
            elif kind == 'gate':
                sinks = sorted(routed.registers[sink] for sink in routed_sinks[name] if sink in routed.registers)
                file.write(f'end\t{name}\tENA\t{reference}\t{" ".join(sinks)}\n')
            elif kind == 'macro':
                instance, pin = name.split('/')
                file.write(f'end\t{instance}\t{pin}\t{reference}\n')
            else:
                file.write(f'port\t{name}\t{reference}\n')
        for name in removed:
            file.write(f'remove\t{name}\n')
    log(f'plan {arguments.plan}: {len(changed)} end points, {len(flops)} new registers, {len(gates)} new clock gates, '
        f'{len(cells)} new cells, '
        f'{len(reused)} routed nets reused, {len(removed)} routed cells removed')
    for key in changed:
        log(f'changed {key}')


if __name__ == '__main__':
    main()
