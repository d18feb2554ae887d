#!/usr/bin/env python3
# Scope of a functional patch
"""Derive the scope of a graft plan from an RTL patch: the instances of every module whose logic the patch changes,
and the instances and output ports that read the outputs that it adds or changes.

A module counts as changed when the patch changes more than its port list, its net declarations and the port
connections of its instances: such wiring alone changes no end point. For each output port that the patch adds or
drives anew, the module that holds the instance is searched for the instances and ports that read the connected net.
The scope is printed on one line as instance name starts (u_name.) and output ports (port:NAME), as the plan takes it.
"""

import argparse
import os
import re
import sys

COMMENT = re.compile(r'//.*$')
WIRING = [
    re.compile(r'^(input|output|inout)\s+(logic|wire)?\s*(\[[^\]]*\]\s*)*\w+\s*,?$'),  # a port
    re.compile(r'^(logic|wire)\s*(\[[^\]]*\]\s*)*[\w\s,]+;$'),  # a net declaration
    re.compile(r'^(\.\w+\s*\([^()]*\)\s*,?\s*)+$'),  # port connections
    re.compile(r'^\)\s*;$'),
]


def fail(text):
    sys.exit(f'scope: {text}')


# Read the patch: the changed lines of each file, by the file's path in the patched tree
def read_patch(path):
    changed = {}
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith('+++ '):
                current = line[4:].split('\t')[0].strip()
                current = current.split('/', 1)[1] if '/' in current else current
                changed[current] = []
            elif line.startswith('--- ') or line.startswith('diff ') or current is None:
                continue
            elif line[:1] in '+-' and not line.startswith(('+++', '---')):
                text = COMMENT.sub('', line[1:]).strip()
                if text:
                    changed[current].append((line[0], text))
    if not changed:
        fail(f'no file changes in {path}')
    return changed


# Read the module of a file, its output ports and its instances with their connections
def read_module(path):
    with open(path) as file:
        text = '\n'.join(COMMENT.sub('', line) for line in file)
    match = re.search(r'\bmodule\s+(\w+)', text)
    if not match:
        return None
    outputs = set(re.findall(r'\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)*(\w+)', text))
    instances = []
    for match_instance in re.finditer(r'^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.', text, re.M):
        kind, name = match_instance.group(1), match_instance.group(2)
        body_start = match_instance.end() - 1
        depth = 1
        index = body_start
        while depth and index < len(text):
            index += 1
            depth += {'(': 1, ')': -1}.get(text[index], 0)
        body = text[body_start:index]
        connections = dict(re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body))
        instances.append((kind, name, connections))
    return match.group(1), outputs, instances, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patch', required=True, help='RTL patch')
    parser.add_argument('--rtl', required=True, help='folder of the patched RTL (the tree that the patch applied to)')
    parser.add_argument('--top', required=True, help='top module')
    arguments = parser.parse_args()

    changed = read_patch(arguments.patch)
    modules = {}
    for name in sorted(os.listdir(os.path.join(arguments.rtl, 'rtl'))):
        if name.endswith(('.sv', '.v')):
            found = read_module(os.path.join(arguments.rtl, 'rtl', name))
            if found is None:
                continue
            module, outputs, instances, text = found
            modules[module] = {'file': f'rtl/{name}', 'outputs': outputs, 'instances': instances, 'text': text}
    if arguments.top not in modules:
        fail(f'no module {arguments.top} under {arguments.rtl}/rtl')
    by_file = {entry['file']: module for module, entry in modules.items()}

    # Sort the changed modules into those whose logic changes and those whose wiring alone changes, and find the
    # output ports that the patch adds or drives anew
    logic_changed = []
    new_outputs = {}
    for path, lines in sorted(changed.items()):
        if path not in by_file:
            fail(f'the patch changes {path}, which holds no module of {arguments.rtl}/rtl')
        module = by_file[path]
        other = [text for sign, text in lines if not any(rule.match(text) for rule in WIRING)]
        outputs = set()
        for sign, text in lines:
            if sign != '+':
                continue
            for port in modules[module]['outputs']:
                if re.search(rf'\boutput\b.*\b{port}\b', text) or re.match(rf'assign\s+{port}\b', text):
                    outputs.add(port)
        print(f'# scope: {module} ({path}): {len(lines)} changed lines, '
              f'{"logic changes" if other else "wiring alone"}, new or changed outputs {sorted(outputs) or "none"}',
              file=sys.stderr)
        if other:
            logic_changed.append(module)
        if outputs:
            new_outputs[module] = outputs

    # Instance paths of every module under the top
    paths = {}

    def walk(module, prefix):
        for kind, name, connections in modules[module]['instances']:
            if kind in modules:
                paths.setdefault(kind, []).append((module, prefix + name))
                walk(kind, prefix + name + '.')

    walk(arguments.top, '')

    scope = []

    def add(item, reason):
        if item not in scope:
            scope.append(item)
            print(f'# scope: {item} ({reason})', file=sys.stderr)

    for module in logic_changed:
        if module == arguments.top:
            fail(f'the patch changes the logic of the top {module} itself; this plan takes only changed units')
        if module not in paths:
            fail(f'module {module} is not instantiated under {arguments.top}')
        for parent, path in paths[module]:
            add(path + '.', f'{module}, whose logic the patch changes')

    # Readers of the new outputs, in the module that holds each instance
    for module, outputs in sorted(new_outputs.items()):
        for parent, path in paths.get(module, []):
            name = path.rsplit('.', 1)[-1]
            connections = next(c for kind, n, c in modules[parent]['instances'] if n == name)
            for port in sorted(outputs):
                net = connections.get(port, '').strip()
                if not re.fullmatch(r'\w+', net):
                    fail(f'output {port} of {path} connects to "{net}", not to one net')
                prefix = path[:-len(name)]
                readers = 0
                for kind, other, other_connections in modules[parent]['instances']:
                    if other == name:
                        continue
                    if any(re.search(rf'\b{net}\b', value) for value in other_connections.values()):
                        add(prefix + other + '.', f'reads {net}, output {port} of {path}')
                        readers += 1
                if parent == arguments.top and net in modules[parent]['outputs']:
                    add(f'port:{net}', f'output port driven by {port} of {path}')
                    readers += 1
                body = re.sub(r'^\s*\w+\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(\s*\..*?\);', '', modules[parent]['text'],
                              flags=re.M | re.S)
                if re.search(rf'\b{net}\b', re.sub(rf'\blogic\b[^;]*\b{net}\b[^;]*;', '', body)):
                    fail(f'{net} is read by logic of {parent} itself, which this scope does not follow')
                if not readers:
                    fail(f'output {port} of {path} is read by nothing')
    if not scope:
        fail('the patch changes no logic')
    print(' '.join(scope))


if __name__ == '__main__':
    main()
