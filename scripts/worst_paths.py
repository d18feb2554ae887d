#!/usr/bin/env python3
"""Worst timing paths of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path

MODES = ('func', 'shift')
CHECKS = (('setup', 'SS', 'max'), ('hold', 'FF', 'min'))
MACRO_CELLS = re.compile(r'^(fakeram|fakeregfile)')
HOLD_BUFFER = re.compile(r'^hold\d+$')
SCAN_PINS = ('SI', 'SE')

# Descriptions of report rows that name no pin
ROW_PHRASES = re.compile(
    r'^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)'
    r'|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism'
    r'|library (setup|hold) time|max_delay|min_delay|data arrival time|data required time)$')
PIN_ROW = re.compile(r'^(?P<pin>\S+) \((?P<cell>[^()\s]+)\)$')
NUMBER = re.compile(r'-?\d+(\.\d+)?([eE][-+]?\d+)?$')
SLACK = re.compile(r'^\s*(?P<value>-?\d+(\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$')


class ReportError(Exception):
    pass


def parse_row(line, columns, where):
    # Match each number to the column whose right edge it shares
    row = {'values': {}, 'edge': '', 'text': ''}
    position = 0
    rest = line
    while True:
        found = re.match(r'(\s*)(\S+)', rest)
        if not found or not NUMBER.match(found.group(2)):
            break
        end = position + found.end()
        column = next((name for name, right in columns if abs(right - end) <= 1), None)
        if column is None:
            raise ReportError(f'{where}: a number ends at column {end}, under no heading: {line.strip()}')
        row['values'][column] = float(found.group(2))
        position = end
        rest = line[position:]
    rest = rest.strip()
    if re.match(r'^[\^v]\s', rest):
        row['edge'] = rest[0]
        rest = rest[1:].strip()
    row['text'] = rest
    if not row['values']:
        raise ReportError(f'{where}: a row without numbers: {line.strip()}')
    if not (ROW_PHRASES.match(rest) or PIN_ROW.match(rest)):
        raise ReportError(f'{where}: a row that names neither a pin nor a known step: {line.strip()}')
    return row


def read_paths(path, path_type):
    if not path.is_file():
        raise ReportError(f'{path} is missing')
    lines = path.read_text().splitlines()
    paths = []
    number = 0
    while number < len(lines):
        line = lines[number]
        where = f'{path}:{number + 1}'

        # Skip messages and blank lines between paths
        if not line.strip() or re.match(r'^\[(WARNING|INFO) ', line):
            number += 1
            continue
        if not line.startswith('Startpoint: '):
            raise ReportError(f'{where}: a line outside any path: {line.strip()}')

        # Read the header of one path
        found = {'start': line[len('Startpoint: '):].strip(), 'line': number + 1}
        number += 1
        if number < len(lines) and lines[number].strip().startswith('('):
            found['start'] += ' ' + lines[number].strip()
            number += 1
        if number >= len(lines) or not lines[number].startswith('Endpoint: '):
            raise ReportError(f'{path}:{number + 1}: the path of line {found["line"]} has no endpoint')
        found['end'] = lines[number][len('Endpoint: '):].strip()
        number += 1
        if number < len(lines) and lines[number].strip().startswith('('):
            found['end'] += ' ' + lines[number].strip()
            number += 1
        header = {}
        while number < len(lines) and re.match(r'^Path (Group|Type): ', lines[number]):
            key, value = lines[number].split(': ', 1)
            header[key] = value.strip()
            number += 1
        if 'Path Group' not in header or header.get('Path Type') != path_type:
            raise ReportError(f'{path}:{found["line"]}: a path without its group or of type '
                              f'{header.get("Path Type")} where {path_type} is read')
        found['group'] = header['Path Group']

        # Find the columns by the right edges of their headings
        while number < len(lines) and not lines[number].strip():
            number += 1
        if number >= len(lines) or not lines[number].lstrip().startswith('Fanout'):
            raise ReportError(f'{path}:{number + 1}: the path of line {found["line"]} has no column headings')
        columns = [(match.group(0), match.end()) for match in re.finditer(r'Fanout|Cap|Slew|Delay|Time', lines[number])]
        number += 1

        # Read the rows up to the slack
        launch = []
        capture = []
        side = launch
        slack = None
        while number < len(lines):
            line = lines[number]
            where = f'{path}:{number + 1}'
            number += 1
            if not line.strip() or re.match(r'^-+$', line.strip()):
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group('value'))
                break
            if line.startswith('Startpoint: '):
                raise ReportError(f'{where}: the path of line {found["line"]} ends without a slack')
            row = parse_row(line, columns, where)
            if row['text'] == 'data arrival time':
                if side is capture:
                    continue
                found['arrival'] = row['values'].get('Time')
                side = capture
                continue
            if row['text'] == 'data required time':
                continue
            side.append(row)
        if slack is None or 'arrival' not in found:
            raise ReportError(f'{path}:{found["line"]}: the path has no arrival time or no slack')
        found['slack'] = slack
        found['launch'] = launch
        found['capture'] = capture
        describe(found, f'{path}:{found["line"]}')
        paths.append(found)
    return paths


def pin_of(row):
    match = PIN_ROW.match(row['text'])
    return (match.group('pin'), match.group('cell')) if match else (None, None)


def instance_of(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def describe(found, where):
    # Split the launch rows into clock and data at the startpoint
    start = found['start'].split(' ')[0]
    end = found['end'].split(' ')[0]
    from_port = '(input port' in found['start']
    to_port = '(output port' in found['end']
    rows = found['launch']
    first = None
    for index, row in enumerate(rows):
        pin, cell = pin_of(row)
        if pin is None:
            continue
        if (from_port and pin == start and cell == 'in') or (not from_port and instance_of(pin) == start):
            first = index
            break
    if first is None:
        raise ReportError(f'{where}: the startpoint {start} is not among the path rows')
    data = rows[first:]
    last_pin, last_cell = pin_of(data[-1])
    if last_pin is None or (to_port and last_pin != end) or (not to_port and instance_of(last_pin) != end):
        raise ReportError(f'{where}: the last data row is not the endpoint {end}')

    # Count the driving stages and find the slowest
    stages = []
    for row in data[:-1] if not from_port else data[1:-1]:
        pin, cell = pin_of(row)
        if pin is None or cell in ('in', 'out') or 'Fanout' not in row['values']:
            continue
        stages.append((row['values'].get('Delay', 0.0), pin, cell))
    found['launch_pin'] = pin_of(data[1])[0] if not from_port and len(data) > 1 else None
    if from_port and data[0]['values'].get('Fanout') is None:
        raise ReportError(f'{where}: the input port row has no fanout')
    found['stages'] = len(stages)
    found['slowest'] = max(stages) if stages else None
    found['hold_buffers'] = sum(1 for _, pin, _ in stages if HOLD_BUFFER.match(instance_of(pin)))
    found['data_ps'] = 1000.0 * (found['arrival'] - data[0]['values'].get('Time', 0.0))

    # Compare the clock arrivals at both registers
    found['skew_ps'] = None
    launch_clock = rows[first]['values'].get('Time') if not from_port else None
    edges = [row for row in found['capture'] if row['text'].startswith('clock ') and row['text'].endswith('edge)')]
    capture_pins = [row for row in found['capture'] if pin_of(row)[0] and instance_of(pin_of(row)[0]) == end]
    launch_edges = [row for row in rows[:first] if row['text'].startswith('clock ') and row['text'].endswith('edge)')]
    if launch_clock is not None and edges and capture_pins and launch_edges:
        launch_latency = launch_clock - launch_edges[0]['values']['Time']
        capture_latency = capture_pins[0]['values']['Time'] - edges[0]['values']['Time']
        found['skew_ps'] = 1000.0 * (capture_latency - launch_latency)

    found['from_port'] = from_port
    found['to_port'] = to_port
    found['end_pin'] = last_pin.rsplit('/', 1)[-1] if not to_port else None
    found['end_macro'] = last_cell if MACRO_CELLS.match(last_cell) else None
    found['start_macro'] = None
    if not from_port and len(data) > 1:
        start_cell = pin_of(data[1])[1]
        if start_cell and MACRO_CELLS.match(start_cell):
            found['start_macro'] = start_cell
    found['scan'] = (found['end_pin'] in SCAN_PINS or (from_port and start.startswith('scan_'))
                     or (to_port and end.startswith('scan_')))


def short_cell(cell):
    return re.sub(r'_ASAP7_75t_\w+$', '', cell)


def limits(found, check):
    # Name what sets the path, most telling first
    words = []
    if found['group'] == 'path delay':
        words.append('max-delay bound')
    if found['scan']:
        words.append('scan path')
    if found['from_port']:
        words.append('from an input port')
    if found['start_macro']:
        words.append(f'from SRAM {found["start_macro"]}')
    if found['end_macro']:
        words.append(f'to SRAM pin {found["end_pin"]} of {found["end_macro"]}')
    if found['to_port']:
        words.append('to an output port')
    stages = found['stages']
    words.append(f'{stages} cell stage{"s" if stages != 1 else ""}, {found["data_ps"]:.0f} ps of data path')
    if found['slowest']:
        delay, pin, cell = found['slowest']
        register = ' (clock to output)' if pin == found['launch_pin'] else ''
        words.append(f'largest step {1000.0 * delay:.0f} ps in {short_cell(cell)}{register}')
    if found['hold_buffers']:
        words.append(f'{found["hold_buffers"]} hold buffer{"s" if found["hold_buffers"] != 1 else ""}')
    if found['skew_ps'] is not None and check == 'hold':
        words.append(f'capture clock {found["skew_ps"]:+.0f} ps against launch')
    elif found['skew_ps'] is not None and abs(found['skew_ps']) >= 20:
        words.append(f'capture clock {found["skew_ps"]:+.0f} ps against launch')
    return ', '.join(words)


def literal(name):
    return f'``{name}``'


def table(paths, check, corner, mode, count):
    lines = [f'.. list-table:: {check.capitalize()} at {corner}, {mode} mode',
             '   :header-rows: 1',
             '   :widths: 28 28 10 34',
             '',
             '   * - Startpoint',
             '     - Endpoint',
             '     - Slack (ps)',
             '     - What limits it']
    for found in paths[:count]:
        lines += [f'   * - {literal(found["start"].split(" ")[0])}',
                  f'     - {literal(found["end"].split(" ")[0])}',
                  f'     - {1000.0 * found["slack"]:+.1f}',
                  f'     - {limits(found, check)}']
    return lines


def main():
    parser = argparse.ArgumentParser(description='Print the worst setup paths at SS and hold paths at FF of a sign-off run.')
    parser.add_argument('run', help='a sign-off run folder, such as build/signoff/voq_slice')
    parser.add_argument('--count', type=int, default=5, help='paths per table (5)')
    options = parser.parse_args()

    run = Path(options.run)
    print(f'worst_paths: reading {run}/timing', file=sys.stderr)
    output = []
    try:
        for mode in MODES:
            output += [mode, '-' * len(mode), '']
            for check, corner, path_type in CHECKS:
                report = run / 'timing' / mode / corner / f'{check}.rpt'
                paths = read_paths(report, path_type)
                print(f'  worst_paths: {report}: {len(paths)} paths', file=sys.stderr)
                if len(paths) < options.count:
                    raise ReportError(f'{report} holds {len(paths)} paths, fewer than {options.count}')

                # Sort every group together by slack
                paths.sort(key=lambda found: found['slack'])
                output += table(paths, check, corner, mode, options.count) + ['']
    except ReportError as error:
        print(f'worst_paths: FAIL, {error}', file=sys.stderr)
        return 1
    except OSError as error:
        print(f'worst_paths: FAIL, {error}', file=sys.stderr)
        return 1
    print('\n'.join(output))
    print('worst_paths: PASS', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
