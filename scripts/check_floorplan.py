#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py    placed layout held to the floorplan and scan targets
# ===========================================================================

import argparse
import os
import re
import sys


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

def read_config(path, settings=None):
    settings = {} if settings is None else settings
    pattern = re.compile(r'^(?:export\s+|override\s+)*([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$')
    with open(path) as handle:
        text = handle.read().replace('\\\n', ' ')
    for line in text.splitlines():
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        match = pattern.match(line)
        if line.startswith('include '):
            included = line[len('include '):].strip().replace(
                '$(dir $(lastword $(MAKEFILE_LIST)))', os.path.dirname(os.path.abspath(path)) + '/')
            read_config(included, settings)
            continue
        if not match:
            if re.fullmatch(r'export(\s+[A-Z_][A-Z0-9_]*)+', line) or \
                    re.match(r'(-?include|ifn?eq|ifn?def|else|endif)\b', line):
                continue
            raise CheckError(f'{path}: unparsed line: {line}')
        name, operator, value = match.groups()
        value = ' '.join(value.split())
        if operator == '+=' and name in settings:
            settings[name] += ' ' + value
        elif operator != '?=' or name not in settings:
            settings[name] = value
    return settings


def setting(settings, name):
    if name not in settings or '$(' in settings[name]:
        raise CheckError(f'flow setting {name} is missing or not a plain value')
    return settings[name]


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def read_lef(path, masters):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'class': '', 'size': None, 'outputs': set()}
            elif name is None:
                continue
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                if masters[name]['size'] is None:
                    raise CheckError(f'{path}: {name} has no SIZE')
                name = None
            elif words[0] == 'CLASS' and pin is None and not masters[name]['class']:
                masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None and words[1] == 'OUTPUT':
                masters[name]['outputs'].add(pin)
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def def_statements(path):
    with open(path) as handle:
        text = re.sub(r'(^|\s)#[^\n]*', ' ', handle.read())
    statement = []
    tokens = iter(text.split())
    for token in tokens:
        if token == 'END' and not statement:
            yield ['END', next(tokens, '')]
            continue
        statement.append(token)
        if token == ';':
            yield statement
            statement = []
    if statement:
        raise CheckError(f'{path}: the file ends inside a statement')


def read_def(path):
    design = {'units': None, 'die': None, 'rows': [], 'components': {}, 'pins': {},
              'nets': {}, 'special_layers': set(), 'net_layers': {}}
    section = None
    for words in def_statements(path):
        head = words[0]
        if section is None:
            if head in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES', 'VIAS',
                        'NONDEFAULTRULES', 'PROPERTYDEFINITIONS', 'GROUPS', 'REGIONS', 'FILLS',
                        'SCANCHAINS'):
                section = head
                continue
            if head == 'UNITS':
                design['units'] = int(words[3])
            elif head == 'DIEAREA':
                numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                if len(numbers) != 4:
                    raise CheckError(f'{path}: DIEAREA is not a rectangle')
                design['die'] = numbers
            elif head == 'ROW':
                if len(words) < 13 or words[6] != 'DO' or words[10] != 'STEP':
                    raise CheckError(f'{path}: unparsed row {" ".join(words)}')
                design['rows'].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif head in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TRACKS',
                          'GCELLGRID', 'TECHNOLOGY', 'HISTORY'):
                pass
            elif head == 'END' and words[1] == 'DESIGN':
                break
            else:
                raise CheckError(f'{path}: unparsed statement {" ".join(words[:4])}')
            continue
        if head == 'END':
            section = None
            continue
        if head != '-':
            if re.fullmatch(r'(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS)', head):
                raise CheckError(f'{path}: section {head} inside {section}')
            continue
        if section == 'COMPONENTS':
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ('PLACED', 'FIXED', 'COVER'):
                    place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design['components'][name] = {'master': master, 'place': place}
        elif section == 'PINS':
            name = words[1]
            pin = {'direction': None, 'use': 'SIGNAL', 'layer': None, 'box': None, 'place': None}
            for index, word in enumerate(words):
                if word == 'DIRECTION':
                    pin['direction'] = words[index + 1]
                elif word == 'USE':
                    pin['use'] = words[index + 1]
                elif word == 'LAYER' and pin['layer'] is None:
                    pin['layer'] = words[index + 1]
                    pin['box'] = [int(words[index + 3]), int(words[index + 4]),
                                  int(words[index + 7]), int(words[index + 8])]
                elif word in ('PLACED', 'FIXED') and pin['place'] is None:
                    pin['place'] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    if pin['place'][2] != 'N':
                        raise CheckError(f'{path}: pin {name} is turned ({pin["place"][2]})')
            design['pins'][name] = pin
        elif section == 'NETS':
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == '(':
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design['nets'][name] = connections
            layers = {word for position, word in enumerate(words)
                      if position > 0 and words[position - 1] in ('ROUTED', 'NEW', 'FIXED')}
            design['net_layers'][name] = layers
        elif section == 'SPECIALNETS':
            for position, word in enumerate(words):
                if position > 0 and words[position - 1] in ('ROUTED', 'NEW', 'FIXED', 'SHIELD'):
                    design['special_layers'].add(word)
    for key in ('units', 'die'):
        if design[key] is None:
            raise CheckError(f'{path}: no {key.upper()} statement')
    for key in ('rows', 'components', 'pins', 'nets'):
        if not design[key]:
            raise CheckError(f'{path}: no {key}')
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

MACRO_ORIENT = {
    r'u_frontend[./]u_queue_ram':     'N',
    r'u_replay[./]u_park_ram':        'FN',
    r'u_xlate[./]u_tag_ram':          'FN',
    r'u_issuer[./]u_tracker_ram0':    'FN',
    r'u_xlate[./]u_data_ram':         'N',
    r'u_issuer[./]u_tracker_ram1':    'N',
    r'u_replay[./]u_hist_rf[01]':     'FN',
    r'u_issuer[./]u_rob_s0_b[0-3]':   'FN',
    r'u_issuer[./]u_rob_s1_b[0-3]':   'N',
    r'u_staging[./]u_stage_rf[0-7]':  'FN',
}

NORTH_EDGE_MACROS = [r'u_frontend[./]u_queue_ram', r'u_xlate[./]u_tag_ram',
                     r'u_xlate[./]u_data_ram', r'u_replay[./]u_hist_rf0']

EDGE_OF_PORT = [
    (r'(spw|spr)_', 'north'),
    (r'(axi|ats|prq)_', 'south'),
    (r'dma_clk$|dma_rst_n$', 'south'),
    (r'ahb_|irq$|fabric_clk$|fabric_rst_n$|scan_en$|test_mode$|scan_in\[|scan_out\[', 'west'),
]

SLICE_BUSES = ['spw_data', 'spr_rsp_data', 'axi_rdata', 'axi_wdata']


class Checker:
    def __init__(self, design, masters, settings, base=None):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.base = base
        self.failures = []
        self.base_checker = Checker(base, masters, settings) if base is not None else None
        self.dbu = design['units']
        self.die = design['die']
        rows = design['rows']
        heights = sorted({row[1] for row in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.core = [min(row[0] for row in rows), heights[0],
                     max(row[0] + row[2] * row[3] for row in rows), heights[-1] + row_height]
        for name, component in design['components'].items():
            if component['master'] not in masters:
                raise CheckError(f'component {name} has master {component["master"]} with no LEF')
            if component['place'] is None:
                self.fail('placement', f'{name} is not placed')

    def fail(self, check, message):
        self.failures.append((check, message))

    def um(self, value):
        return value / self.dbu

    def box(self, name):
        component = self.design['components'][name]
        width, height = self.masters[component['master']]['size']
        width, height = round(width * self.dbu), round(height * self.dbu)
        _, x, y, orient = component['place']
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (x, y, x + width, y + height)

    def macros(self):
        return [name for name, component in self.design['components'].items()
                if self.masters[component['master']]['class'].startswith('BLOCK')]

    def is_cell(self, name):
        kind = self.masters[self.design['components'][name]['master']]['class']
        return kind.startswith('CORE') and kind not in ('CORE WELLTAP', 'CORE SPACER') \
            and not kind.startswith('ENDCAP')

    def find_macro(self, pattern):
        found = [name for name in self.macros() if re.fullmatch(pattern + r'[./]u_mem', name)]
        if len(found) != 1:
            raise CheckError(f'{len(found)} macros match {pattern}')
        return found[0]

    # utilization: standard cells over the core that the macros leave
    def free_core(self):
        macros = 0.0
        for name in self.macros():
            x0, y0, x1, y1 = self.box(name)
            macros += self.um(x1 - x0) * self.um(y1 - y0)
        core = self.um(self.core[2] - self.core[0]) * self.um(self.core[3] - self.core[1])
        return core - macros

    # The B stepping's target is the base target over the core it keeps.
    def check_utilization(self, tolerance):
        target = 100.0 * float(setting(self.settings, 'FP_UTILIZATION'))
        if self.base_checker is not None:
            target *= self.base_checker.free_core() / self.free_core()
        cells = 0.0
        for name, component in self.design['components'].items():
            if self.is_cell(name):
                width, height = self.masters[component['master']]['size']
                cells += width * height
        free = self.free_core()
        utilization = 100.0 * cells / free
        print(f'utilization      {utilization:.1f}% (target {target:.1f}%, '
              f'cells {cells:.0f} um2, free core {free:.0f} um2)')
        if abs(utilization - target) > tolerance:
            self.fail('utilization', f'{utilization:.1f}% is not within {tolerance} of {target:.1f}%')

    # keep-outs: no cell within the row halo of a macro
    def check_keepouts(self):
        halo_x = round(float(setting(self.settings, 'MACRO_ROWS_HALO_X')) * self.dbu)
        halo_y = round(float(setting(self.settings, 'MACRO_ROWS_HALO_Y')) * self.dbu)
        zones = []
        for name in self.macros():
            x0, y0, x1, y1 = self.box(name)
            zones.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
        inside = 0
        for name in self.design['components']:
            if not self.is_cell(name):
                continue
            x0, y0, x1, y1 = self.box(name)
            for macro, zx0, zy0, zx1, zy1 in zones:
                if x0 < zx1 and x1 > zx0 and y0 < zy1 and y1 > zy0:
                    inside += 1
                    if inside <= 5:
                        self.fail('keepout', f'{name} lies in the keep-out of {macro}')
        print(f'keep-outs        {len(zones)} macros, {inside} cells inside')
        for index, (name, x0, y0, x1, y1) in enumerate(zones):
            for other, ox0, oy0, ox1, oy1 in zones[index + 1:]:
                a, b = self.box(name), self.box(other)
                if a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]:
                    self.fail('keepout', f'{name} overlaps {other}')

    # macro orientation, pin edges facing their logic, columns on the north edge
    def check_macros(self):
        macros = self.macros()
        if len(macros) != 24:
            self.fail('macros', f'{len(macros)} macros, not 24')
        for pattern, orient in MACRO_ORIENT.items():
            found = [name for name in macros if re.fullmatch(pattern + r'[./]u_mem', name)]
            if not found:
                self.fail('macros', f'no macro matches {pattern}')
            for name in found:
                placed = self.design['components'][name]['place'][3]
                if placed != orient:
                    self.fail('macros', f'{name} is {placed}, not {orient}')
        for name in macros:
            status, _, _, orient = self.design['components'][name]['place']
            if orient not in ('N', 'FN'):
                self.fail('macros', f'{name} is not upright ({orient})')
            if status != 'FIXED':
                self.fail('macros', f'{name} is {status}, not fixed')
        for pattern in NORTH_EDGE_MACROS:
            name = self.find_macro(pattern)
            gap = self.um(self.core[3] - self.box(name)[3])
            if gap < -0.001 or gap > 0.3:
                self.fail('macros', f'{name} stands {gap:.3f} um below the north core edge')
        print(f'macros           {len(macros)} placed upright')

    def pin_edge(self, name):
        pin = self.design['pins'][name]
        if pin['place'] is None or pin['box'] is None:
            return None
        x, y, _ = pin['place']
        x0, y0, x1, y1 = pin['box']
        edges = []
        if x + x0 <= self.die[0]:
            edges.append('west')
        if x + x1 >= self.die[2]:
            edges.append('east')
        if y + y0 <= self.die[1]:
            edges.append('south')
        if y + y1 >= self.die[3]:
            edges.append('north')
        return edges[0] if len(edges) == 1 else None

    # pin sides, layers, slice order, and the kept pins of the B stepping
    def check_pins(self):
        top_layer = int(setting(self.settings, 'MAX_ROUTING_LAYER')[1:])
        count = {}
        for name, pin in self.design['pins'].items():
            if pin['use'] in ('POWER', 'GROUND'):
                if pin['layer'] != 'M9':
                    self.fail('pins', f'supply pin {name} is on {pin["layer"]}, not M9')
                continue
            edge = self.pin_edge(name)
            if edge is None:
                self.fail('pins', f'{name} is not placed on one edge')
                continue
            count[edge] = count.get(edge, 0) + 1
            wanted = [side for pattern, side in EDGE_OF_PORT if re.match(pattern, name)]
            if not wanted:
                self.fail('pins', f'{name} belongs to no interface')
            elif edge != wanted[0]:
                self.fail('pins', f'{name} is on the {edge} edge, not {wanted[0]}')
            if pin['layer'] is None or int(pin['layer'][1:]) > top_layer:
                self.fail('pins', f'{name} is on {pin["layer"]}, above {top_layer}')
        if count.get('east'):
            self.fail('pins', f'{count["east"]} pins on the east edge')
        width = self.die[2] - self.die[0]
        for name in ('dma_clk', 'dma_rst_n'):
            offset = abs(self.design['pins'][name]['place'][0] - width / 2) if name in \
                self.design['pins'] and self.design['pins'][name]['place'] else None
            if offset is None or offset > 0.01 * width:
                self.fail('pins', f'{name} is not at the middle of the south edge')
        slices = []
        for k in range(4):
            x0 = self.box(self.find_macro(rf'u_issuer[./]u_rob_s0_b{k}'))[0]
            slices.append(x0)
        slices.append(self.core[2])
        for bus in SLICE_BUSES:
            previous = None
            for bit in range(512):
                name = f'{bus}[{bit}]'
                if name not in self.design['pins'] or self.design['pins'][name]['place'] is None:
                    self.fail('pins', f'{name} is missing')
                    break
                x = self.design['pins'][name]['place'][0]
                k = bit // 128
                if not slices[k] <= x <= slices[k + 1]:
                    self.fail('pins', f'{name} lies outside slice {k}')
                    break
                if previous is not None and x <= previous:
                    self.fail('pins', f'{name} is out of bit order')
                    break
                previous = x
        print('pins             ' + ', '.join(f'{edge} {n}' for edge, n in sorted(count.items())))
        if self.base is not None:
            self.check_kept_pins()

    def check_kept_pins(self):
        base = self.base
        kept = 0
        for name, pin in self.design['pins'].items():
            if pin['use'] in ('POWER', 'GROUND'):
                continue
            if name not in base['pins'] or base['pins'][name]['place'] is None:
                self.fail('pins', f'{name} is not in the base layout')
                continue
            edge = self.pin_edge(name)
            x, y, _ = pin['place']
            bx, by, _ = base['pins'][name]['place']
            if pin['layer'] != base['pins'][name]['layer']:
                self.fail('pins', f'{name} moved from {base["pins"][name]["layer"]} to {pin["layer"]}')
            elif edge in ('south', 'west') and (x, y) != (bx, by):
                self.fail('pins', f'{name} moved from ({bx}, {by}) to ({x}, {y})')
            elif edge == 'north' and x != bx:
                self.fail('pins', f'{name} moved from x {bx} to {x}')
            else:
                kept += 1
            if edge == 'west' and y > 0.95 * (base['die'][3] - base['die'][1]):
                self.fail('pins', f'{name} lies in the strip given away')
        print(f'kept pins        {kept} of the base layout')

    # scan chains from scan_in to scan_out, by domain, balanced
    def check_chains(self):
        nets_of = {}
        for net, connections in self.design['nets'].items():
            for component, pin in connections:
                nets_of.setdefault(component, {})[pin] = net
        pin_net = {}
        for net, connections in self.design['nets'].items():
            for component, pin in connections:
                if component == 'PIN':
                    pin_net[pin] = net

        def master(component):
            return self.design['components'][component]['master']

        def driven_net(component):
            outputs = self.masters[master(component)]['outputs']
            pins = [pin for pin in nets_of.get(component, {}) if pin in outputs]
            return nets_of[component][pins[0]] if pins else None

        def follow(net):
            # loads of a net, seen through buffers and the inverter pairs of repair
            loads = []
            for component, pin in self.design['nets'].get(net, []):
                if component == 'PIN':
                    continue
                if re.match(r'(BUF|INV)x', master(component)) and pin == 'A':
                    loads.extend(follow(driven_net(component)))
                else:
                    loads.append((component, pin))
            return loads

        def reached_ports(net, depth=0):
            # ports that a net reaches, through buffers and inverters
            ports = set()
            for component, pin in self.design['nets'].get(net, []):
                if component == 'PIN':
                    ports.add(pin)
                elif depth < 20 and re.match(r'(BUF|INV)x', master(component)) and pin == 'A':
                    ports |= reached_ports(driven_net(component), depth + 1)
            return ports

        def clock_port(net, depth=0):
            if depth > 20:
                raise CheckError(f'clock net {net} does not reach a port')
            for component, pin in self.design['nets'].get(net, []):
                if component == 'PIN':
                    return pin
            for component, pin in self.design['nets'].get(net, []):
                if pin in self.masters[master(component)]['outputs']:
                    source = 'CLK' if 'CLK' in nets_of[component] else 'A'
                    return clock_port(nets_of[component][source], depth + 1)
            raise CheckError(f'clock net {net} has no driver')

        plain = [name for name, component in self.design['components'].items()
                 if re.match(r'DFF(H|L)QN?x', component['master'])]
        if plain:
            self.fail('chains', f'{len(plain)} flops without scan, such as {plain[0]}')
        scan_flops = {name for name, component in self.design['components'].items()
                      if re.match(r'SDF[HL]x', component['master'])}
        seen = set()
        lengths = {}
        for chain in range(8):
            start = pin_net.get(f'scan_in[{chain}]')
            if start is None:
                self.fail('chains', f'scan_in[{chain}] is not connected')
                continue
            order = []
            net = start
            while True:
                loads = [load for load in follow(net) if load[1] == 'SI']
                if len(loads) != 1:
                    break
                flop = loads[0][0]
                if flop in seen or flop in order:
                    self.fail('chains', f'chain {chain} meets {flop} twice')
                    break
                order.append(flop)
                net = nets_of[flop].get('QN')
                if net is None:
                    break
            ends = reached_ports(net) if net else set()
            if f'scan_out[{chain}]' not in ends:
                self.fail('chains', f'chain {chain} does not reach scan_out[{chain}]')
            if order and 'sync_meta' in order[-1]:
                self.fail('chains', f'chain {chain} ends on a synchronizer first stage')
            domain = 'fabric_clk' if chain == 0 else 'dma_clk'
            wrong = [flop for flop in order if clock_port(nets_of[flop]['CLK']) != domain]
            if wrong:
                self.fail('chains', f'chain {chain} holds {len(wrong)} flops not on {domain}')
            seen.update(order)
            lengths[chain] = len(order)
        missing = scan_flops - seen
        if missing:
            self.fail('chains', f'{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}')
        dma = [lengths.get(chain, 0) for chain in range(1, 8)]
        if max(dma) - min(dma) > 1:
            self.fail('chains', f'chains 1 to 7 are not balanced: {dma}')
        enables = [load for load in follow(pin_net.get('scan_en', ''))]
        enable_pins = {component for component, pin in enables if pin == 'SE'}
        if enable_pins != scan_flops:
            self.fail('chains', f'scan_en reaches {len(enable_pins)} of {len(scan_flops)} scan flops')
        root = self.design['nets'].get(pin_net.get('scan_en', ''), [])
        fanout = max([len(connections) for net, connections in self.design['nets'].items()
                      if any(pin == 'SE' for _, pin in connections)] + [0])
        if len(root) > 64 or fanout > 65:
            self.fail('chains', f'scan_en has no buffer tree (fanout {len(root)}, leaves {fanout})')
        print('chains           ' + ' '.join(f'{chain}:{lengths.get(chain, 0)}' for chain in range(8)))

    # signals on M1 to M7, supply above
    def check_layers(self):
        top = setting(self.settings, 'MAX_ROUTING_LAYER')
        if top != 'M7':
            self.fail('layers', f'MAX_ROUTING_LAYER is {top}, not M7')
        for name in ('MIN_ROUTING_LAYER', 'MIN_CLK_ROUTING_LAYER'):
            if int(setting(self.settings, name)[1:]) > 7:
                self.fail('layers', f'{name} lies above M7')
        for net, layers in self.design['net_layers'].items():
            high = [layer for layer in layers if re.fullmatch(r'M(8|9)|Pad', layer)]
            if high:
                self.fail('layers', f'signal net {net} is routed on {high[0]}')
                break
        supply = sorted(layer for layer in self.design['special_layers'] if layer.startswith('M'))
        if not {'M8', 'M9'} <= set(supply):
            self.fail('layers', 'the supply mesh has no M8 and M9 straps')
        print(f'layers           signals to {top}, supply on {" ".join(supply)}')


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Checks a placed DEF against the floorplan targets.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--base-def')
    parser.add_argument('--tolerance', type=float, default=5.0,
                        help='allowed distance of the utilization from its target, in points')
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        lefs = list(args.lef)
        if not lefs:
            platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
            lefs = [os.path.join(platform, f'asap7sc7p5t_28_{vt}_1x_220121a.lef') for vt in ('R', 'L', 'SL')]
            lefs += [os.path.join(platform, f'{name}.lef') for name in setting(settings, 'MACRO_NAMES').split()]
        masters = {}
        for lef in lefs:
            read_lef(lef, masters)
        design = read_def(args.def_file)
        base = read_def(args.base_def) if args.base_def else None
        checker = Checker(design, masters, settings, base)
        checker.check_utilization(args.tolerance)
        checker.check_keepouts()
        checker.check_macros()
        checker.check_pins()
        checker.check_chains()
        checker.check_layers()
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'FLOORPLAN CHECK ERROR: {error}')
        return 2

    shown = {}
    for check, message in checker.failures:
        shown[check] = shown.get(check, 0) + 1
        if shown[check] <= 10:
            print(f'FAIL {check}: {message}')
    for check, count in shown.items():
        if count > 10:
            print(f'FAIL {check}: {count - 10} more')
    if checker.failures:
        print(f'FLOORPLAN CHECK FAIL: {len(checker.failures)} violations')
        return 1
    print('FLOORPLAN CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
