#!/usr/bin/env python3
"""North-edge pin table"""

import argparse
import os
import re
import sys

LANE_BITS = 128

# Pin shapes turn about the placement point with the pin's orientation
TURN = {
    'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y),
    'E': lambda x, y: (-y, x), 'W': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y),
    'FE': lambda x, y: (y, x), 'FW': lambda x, y: (-y, -x),
}

NUMBER = r'(-?\d+(?:\.\d+)?)'
HEAD = re.compile(r'^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$')
LAYER = re.compile(rf'^\s*\+\s+LAYER\s+(\S+)(?:\s+\+\s+\S+\s+\S+)?\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s*;?\s*$')
PLACE = re.compile(rf'^\s*\+\s+(PLACED|FIXED|COVER)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+(\S+)\s*;?\s*$')
PORT = re.compile(r'^\s*\+\s+PORT\s*$')
ATTRIBUTE = re.compile(r'^\s*\+\s+(DIRECTION|USE|SPECIAL|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY)\b.*$')


def fail(message):
    sys.exit(f'north_pins: {message}')


def read_def(path):
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    units = die = None
    pins = []
    section = False
    current = port = None
    with open(path, errors='replace') as handle:
        for number, line in enumerate(handle, 1):
            if not section:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('DIEAREA'):
                    values = [int(value) for value in re.findall(r'-?\d+', line)]
                    if len(values) != 4:
                        fail(f'line {number}: DIEAREA is not a rectangle: {line.strip()}')
                    die = values
                elif re.match(r'^PINS\s+\d+\s*;', line):
                    section = True
                    count = int(line.split()[1])
                continue
            if line.startswith('END PINS'):
                break
            if not line.strip():
                continue

            # One pin starts with its name, and holds one or more ports of shapes and a placement
            head = HEAD.match(line)
            if head:
                current = {'name': head.group(1), 'use': 'SIGNAL', 'ports': []}
                port = {'shapes': [], 'place': None}
                current['ports'].append(port)
                pins.append(current)
                use = re.search(r'\+\s+USE\s+(\S+)', head.group(3))
                if use:
                    current['use'] = use.group(1)
                continue
            if current is None:
                fail(f'line {number}: unparsed line before the first pin: {line.strip()}')
            if PORT.match(line):
                if port['shapes'] or port['place']:
                    port = {'shapes': [], 'place': None}
                    current['ports'].append(port)
                continue
            layer = LAYER.match(line)
            if layer:
                port['shapes'].append((layer.group(1), *(float(value) for value in layer.groups()[1:])))
                continue
            place = PLACE.match(line)
            if place:
                if place.group(4) not in TURN:
                    fail(f'line {number}: unknown orientation {place.group(4)}')
                port['place'] = (float(place.group(2)), float(place.group(3)), place.group(4))
                continue
            if ATTRIBUTE.match(line):
                use = re.search(r'\+\s+USE\s+(\S+)', line)
                if use:
                    current['use'] = use.group(1)
                continue
            fail(f'line {number}: unparsed line in PINS: {line.strip()}')
        else:
            fail(f'{path} has no complete PINS section')
    if units is None or die is None:
        fail(f'{path} has no UNITS or DIEAREA ahead of its pins')
    if len(pins) != count:
        fail(f'PINS announces {count} pins, {len(pins)} were read')
    return units, die, pins


def north_pins(units, die, pins):
    top = die[3]
    found = []
    for pin in pins:
        for port in pin['ports']:
            if port['place'] is None or not port['shapes']:
                fail(f'pin {pin["name"]} has a port without shapes or placement')
            x, y, orientation = port['place']
            for layer, x0, y0, x1, y1 in port['shapes']:
                corners = [TURN[orientation](px, py) for px, py in ((x0, y0), (x1, y1))]
                left, right = sorted(x + cx for cx, cy in corners)
                bottom, upper = sorted(y + cy for cx, cy in corners)
                if upper == top:
                    found.append((pin['name'], pin['use'], layer, (left + right) / 2 / units))
    return found


def lane(name):
    bit = re.fullmatch(r'ms_rsp_data\[(\d+)\]', name)
    return str(int(bit.group(1)) // LANE_BITS) if bit else '-'


def cell(text):
    # A lone dash in a table cell would start a bullet list
    return '\\-' if text == '-' else text


def bit_of(name):
    return int(re.fullmatch(r'ms_rsp_data\[(\d+)\]', name).group(1))


def render(rows, source, units, die, pins):
    width = (die[2] - die[0]) / units
    lines = [
        '.. This file is generated by scripts/north_pins.py. Do not edit it, run make north-pins.',
        '',
        '======================',
        'Screech-SWC north pins',
        '======================',
        '',
        f'This table is generated by ``scripts/north_pins.py`` from ``{source}``,',
        f'the final DEF of ``swc_top`` (die {width:,.2f} um wide, {len(pins)} pins). It lists',
        f'the {len(rows)} pins whose shapes reach the north edge, from west to east. The',
        f'lane of ``ms_rsp_data[b]`` is ``b / {LANE_BITS}``, rounded down. The request pins and',
        '``ms_rsp_valid`` carry no lane. The port meanings are given in Screech-SWC ports and',
        'registers.',
        '',
    ]

    # Summarize the runs of pins from west to east
    groups = []
    for name, use, layer, x in rows:
        key = lane(name)
        if groups and groups[-1]['lane'] == key:
            groups[-1]['pins'].append((name, x))
        else:
            groups.append({'lane': key, 'pins': [(name, x)]})
    data = [row for row in rows if lane(row[0]) != '-']
    ordered = [bit_of(name) for name, use, layer, x in data] == sorted(bit_of(name) for name, use, layer, x in data)
    lines += [
        f'The {len(data)} response pins {"stand" if ordered else "do not stand"} in bit order from west to east,',
        f'so the lanes {"follow" if ordered else "do not follow"} each other from lane 0 in the west.',
        '',
        '.. list-table:: Runs from west to east',
        '   :header-rows: 1',
        '   :widths: 10 50 20 20',
        '',
        '   * - Lane',
        '     - Pins',
        '     - West x (um)',
        '     - East x (um)',
    ]
    for group in groups:
        first, last = group['pins'][0], group['pins'][-1]
        names = f'``{first[0]}``' if first is last else f'``{first[0]}`` to ``{last[0]}``, {len(group["pins"])} pins'
        lines += [f'   * - {cell(group["lane"])}', f'     - {names}', f'     - {first[1]:.3f}', f'     - {last[1]:.3f}']
    lines += [
        '',
        '.. list-table:: North edge, west to east',
        '   :header-rows: 1',
        '   :widths: 40 20 25 15',
        '',
        '   * - Pin',
        '     - Layer',
        '     - x (um)',
        '     - Lane',
    ]
    for name, use, layer, x in rows:
        lines += [f'   * - ``{name}``', f'     - {layer}', f'     - {x:.3f}', f'     - {cell(lane(name))}']
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--source', help='DEF path as written into the table; default --def')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print(f'north_pins: reading the pins of {args.def_file}')
    units, die, pins = read_def(args.def_file)
    rows = north_pins(units, die, pins)
    if not rows:
        fail(f'no pin reaches the north edge at y = {die[3] / units} um')
    rows.sort(key=lambda row: (row[3], row[0]))
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        fail('a pin has more than one shape on the north edge: '
             f'{sorted({name for name in names if names.count(name) > 1})[:5]}')
    print(f'north_pins: {len(pins)} pins, {len(rows)} on the north edge')

    text = render(rows, args.source or args.def_file, units, die, pins)
    part = args.out + '.part'
    with open(part, 'w') as handle:
        handle.write(text)
    os.replace(part, args.out)
    print(f'north_pins: wrote {args.out}')


if __name__ == '__main__':
    main()
