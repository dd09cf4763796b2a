#!/usr/bin/env python3
# ===========================================================================
# pin_order.py    pin-order file of a layout, and the kept-pin check
# ===========================================================================

import argparse
import math
import os
import re
import sys


class PinError(Exception):
    pass


EDGES = ['south', 'north', 'west', 'east']

# Pins run west to east on the long edges and south to north on the others.
EDGE_TITLES = {
    'south': 'South edge, west to east',
    'north': 'North edge, west to east',
    'west':  'West edge, south to north',
    'east':  'East edge, south to north',
}


class Pin:
    def __init__(self, name, edge, layer, x, y, width, height):
        self.name = name
        self.edge = edge
        self.layer = layer
        self.x = x
        self.y = y
        self.width = width
        self.height = height

    def along(self):
        return self.x if self.edge in ('south', 'north') else self.y


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def def_pin_statements(path):
    """Yields the UNITS and DIEAREA statements, then each statement of PINS."""
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#', 1)[0]
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] in ('UNITS', 'DIEAREA'):
                    yield words
                elif words[0] == 'PINS':
                    section = True
                elif words[0] in ('NETS', 'SPECIALNETS') or words[:2] == ['END', 'DESIGN']:
                    break
                continue
            if words[:2] == ['END', 'PINS']:
                if statement:
                    raise PinError(f'{path}: PINS ends inside a statement')
                return
            statement.extend(words)
            if statement[-1] == ';':
                yield statement
                statement = []
    raise PinError(f'{path}: no complete PINS section')


def read_def(path):
    units = None
    die = None
    pins = []
    for words in def_pin_statements(path):
        if words[0] == 'UNITS':
            if len(words) < 4 or not words[3].isdigit():
                raise PinError(f'{path}: unparsed UNITS statement')
            units = int(words[3])
            continue
        if words[0] == 'DIEAREA':
            numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
            if len(numbers) != 4:
                raise PinError(f'{path}: DIEAREA is not a rectangle')
            die = numbers
            continue
        if words[0] != '-' or len(words) < 2:
            raise PinError(f'{path}: unparsed pin statement {" ".join(words[:6])}')
        name = words[1].replace('\\', '')
        use = 'SIGNAL'
        shapes = []
        places = []
        for index, word in enumerate(words):
            if word == 'USE':
                use = words[index + 1]
            elif word == 'LAYER':
                numbers = [words[index + k] for k in (3, 4, 7, 8)]
                if not all(re.fullmatch(r'-?\d+', number) for number in numbers):
                    raise PinError(f'{path}: unparsed shape of pin {name}')
                shapes.append((words[index + 1], [int(number) for number in numbers]))
            elif word in ('PLACED', 'FIXED', 'COVER'):
                x, y, orient = words[index + 2], words[index + 3], words[index + 5]
                if not (re.fullmatch(r'-?\d+', x) and re.fullmatch(r'-?\d+', y)):
                    raise PinError(f'{path}: unparsed place of pin {name}')
                places.append((int(x), int(y), orient))
        if use in ('POWER', 'GROUND'):
            continue
        if len(shapes) != 1 or len(places) != 1:
            raise PinError(f'{path}: pin {name} has {len(shapes)} shapes and {len(places)} places, '
                           'not one of each')
        layer, (x0, y0, x1, y1) = shapes[0]
        x, y, orient = places[0]
        if orient != 'N':
            raise PinError(f'{path}: pin {name} is turned ({orient})')
        pins.append((name, layer, x + x0, y + y0, x + x1, y + y1))
    if units is None or die is None:
        raise PinError(f'{path}: no UNITS or DIEAREA statement')
    if not pins:
        raise PinError(f'{path}: no signal pins')

    result = []
    for name, layer, x0, y0, x1, y1 in pins:
        edges = []
        if x0 <= die[0]:
            edges.append('west')
        if x1 >= die[2]:
            edges.append('east')
        if y0 <= die[1]:
            edges.append('south')
        if y1 >= die[3]:
            edges.append('north')
        if len(edges) != 1:
            raise PinError(f'{path}: pin {name} is not on exactly one edge of the die')
        result.append(Pin(name, edges[0], layer, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units,
                          (x1 - x0) / units, (y1 - y0) / units))
    return result, units


# ---------------------------------------------------------------------------
# Pin-order file
# ---------------------------------------------------------------------------

PLACE_PIN = re.compile(
    r'place_pin -pin_name \{([^{}\s]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$')


def read_pin_file(path):
    pins = []
    edge = None
    titles = {title: edge for edge, title in EDGE_TITLES.items()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('#'):
                title = line.lstrip('# ').strip()
                if title in titles:
                    edge = titles[title]
                continue
            match = PLACE_PIN.match(line)
            if not match:
                raise PinError(f'{path}:{number}: unparsed line: {line}')
            if edge is None:
                raise PinError(f'{path}:{number}: pin before the first edge title')
            name, layer = match.group(1), match.group(2)
            try:
                x, y, width, height = (float(match.group(k)) for k in range(3, 7))
            except ValueError:
                raise PinError(f'{path}:{number}: unparsed number: {line}')
            pins.append(Pin(name, edge, layer, x, y, width, height))
    if not pins:
        raise PinError(f'{path}: no pins')
    return pins


def read_pins(path):
    with open(path) as handle:
        head = handle.read(4096)
    if re.search(r'^\s*(VERSION|DESIGN|UNITS)\b', head, re.M):
        return read_def(path)[0]
    return read_pin_file(path)


def by_edge(pins):
    edges = {edge: [] for edge in EDGES}
    for pin in pins:
        edges[pin.edge].append(pin)
    for edge in edges.values():
        edge.sort(key=lambda pin: (pin.along(), pin.name))
    return edges


def write_pin_file(def_path, output, design):
    pins, units = read_def(def_path)
    digits = max(3, math.ceil(math.log10(units)))
    number = f'{{:.{digits}f}}'
    name = os.path.basename(output)
    lines = [
        '# ' + '=' * 75,
        f'# {name}    pin order of {design}, generated',
        '# ' + '=' * 75,
        '',
        f'# Generated by scripts/pin_order.py from {os.path.basename(def_path)}; do not edit.',
        '# Each pin is placed at its centre, in microns. The supply pins on M9 are',
        '# not edge pins and are not listed.',
    ]
    edges = by_edge(pins)
    for edge in EDGES:
        lines += ['', '# ' + '-' * 75, f'# {EDGE_TITLES[edge]}', '# ' + '-' * 75, '']
        for pin in edges[edge]:
            lines.append(
                f'place_pin -pin_name {{{pin.name}}} -layer {pin.layer} '
                f'-location {{{number.format(pin.x)} {number.format(pin.y)}}} '
                f'-pin_size {{{number.format(pin.width)} {number.format(pin.height)}}}')
    with open(output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    counts = ', '.join(f'{edge} {len(edges[edge])}' for edge in EDGES)
    print(f'{output}: {len(pins)} pins ({counts})')


# ---------------------------------------------------------------------------
# Kept pins
# ---------------------------------------------------------------------------

def same(one, other):
    return abs(one - other) < 5e-4


def where(pin):
    return f'{pin.layer} ({pin.x:.3f}, {pin.y:.3f}) {pin.width:.3f} x {pin.height:.3f}'


# South, west and east pins stay exactly where they are in the base. North
# pins keep their order, layer, size and x, and follow the edge in y.
def compare(base_pins, pins):
    faults = []
    base = {pin.name: pin for pin in base_pins}
    revision = {pin.name: pin for pin in pins}
    for name in sorted(base.keys() - revision.keys()):
        faults.append(f'{base[name].edge} {name}: missing')
    for name in sorted(revision.keys() - base.keys()):
        faults.append(f'{revision[name].edge} {name}: added')

    for name in sorted(base.keys() & revision.keys()):
        old, new = base[name], revision[name]
        if old.edge != new.edge:
            faults.append(f'{old.edge} {name}: moved to the {new.edge} edge')
            continue
        kept = old.layer == new.layer and same(old.x, new.x) and \
            same(old.width, new.width) and same(old.height, new.height)
        if old.edge != 'north':
            kept = kept and same(old.y, new.y)
        if not kept:
            faults.append(f'{old.edge} {name}: moved from {where(old)} to {where(new)}')

    base_north = [pin.name for pin in by_edge(base_pins)['north'] if pin.name in revision]
    north = [pin.name for pin in by_edge(pins)['north'] if pin.name in base]
    for index, (old, new) in enumerate(zip(base_north, north)):
        if old != new:
            faults.append(f'north order: place {index + 1} holds {new}, in the base {old}')
            break
    return faults


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Writes the pin order of a DEF, or compares a revision with its base.')
    commands = parser.add_subparsers(dest='command', required=True)
    write = commands.add_parser('write', help='write the pin-order file of a final DEF')
    write.add_argument('def_file')
    write.add_argument('-o', '--output', required=True)
    write.add_argument('--design', required=True)
    check = commands.add_parser('compare', help='hold a revision to the pins of its base')
    check.add_argument('base', help='DEF or pin-order file of the base')
    check.add_argument('revision', help='DEF or pin-order file of the revision')
    args = parser.parse_args()

    if args.command == 'write':
        try:
            write_pin_file(args.def_file, args.output, args.design)
        except (PinError, OSError, ValueError, IndexError) as error:
            print(f'PIN ORDER ERROR: {error}')
            return 2
        return 0

    try:
        base_pins = read_pins(args.base)
        pins = read_pins(args.revision)
    except (PinError, OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f'KEPT PINS ERROR: {error}')
        return 2
    faults = compare(base_pins, pins)
    for fault in faults:
        print(f'FAIL {fault}')
    counts = ', '.join(f'{edge} {len(pins)}' for edge, pins in by_edge(pins).items() if pins)
    if faults:
        print(f'KEPT PINS FAIL: {len(faults)} faults against the base ({counts})')
        return 1
    print(f'KEPT PINS PASS: {len(pins)} pins as in the base ({counts})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
