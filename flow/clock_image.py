# ===========================================================================
# clock_image.py    picture of the dma_clk trunk from a routed DEF
# ===========================================================================

# Run as: klayout -zz -r flow/clock_image.py -rd input=6_final.def -rd lef_dir=LEF_FOLDER
#         -rd output=OUT.png -rd width=1000 [-rd units=1]
# Macros are drawn as outlines, the wires of the builder's clock nets
# faintly, then the tap nets, and the port net, the trunk's inner nets and
# its buffers on top. With units=1 the standard cells are drawn as dots in
# the colour of their unit in place of the builder's nets.

import re

import pya

NET_START = re.compile(r'^\s*-\s+(\S+)')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
TRUNK_NET = re.compile(r'clock_trunk_(\d+)_\d+_net$')
UNIT = re.compile(r'^(u_[a-z]+)')
PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')

# Units in the colours of the picture; other cells (tree, repair and port
# buffers, the reset and clock logic at the top) are grey.
UNIT_COLOURS = {
    'u_frontend': (60, 150, 60),
    'u_walker':   (150, 90, 190),
    'u_xlate':    (40, 110, 200),
    'u_issuer':   (230, 150, 40),
    'u_staging':  (40, 170, 170),
    'u_replay':   (210, 70, 120),
}
OTHER_COLOUR = (150, 150, 150)


def read_def(path):
    die = None
    macros = []
    trunk_cells = []
    logic = []
    clock_wires = {}
    section = None
    net = None
    statement = ''
    with open(path) as text:
        for line in text:
            if line.startswith('DIEAREA'):
                values = [int(v) for v in re.findall(r'-?\d+', line)]
                die = values[2], values[3]
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('NETS'):
                section = 'nets'
            elif line.startswith('END '):
                section = None
            elif section == 'components':
                statement += line
                if ';' not in line:
                    continue
                fields = statement.split()
                statement = ''
                if len(fields) < 3:
                    continue
                name, master = fields[1], fields[2]
                place = re.search(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', ' '.join(fields))
                if place is None:
                    continue
                x, y = int(place.group(1)), int(place.group(2))
                if master.startswith('fake'):
                    macros.append((master, x, y))
                elif name.startswith('clock_trunk_'):
                    trunk_cells.append((x, y))
                elif not master.startswith(PHYSICAL):
                    unit = UNIT.match(name)
                    logic.append((unit.group(1) if unit else None, x, y))
            elif section == 'nets':
                start = NET_START.match(line)
                if start:
                    net = start.group(1)
                if net is not None and (net.startswith('clk') or net.startswith('clock_trunk_')
                                        or net == 'dma_clk'):
                    clock_wires.setdefault(net, []).extend(wire_segments(line))
                if ';' in line:
                    net = None
    if die is None:
        raise RuntimeError(f'{path} has no DIEAREA')
    return die, macros, trunk_cells, logic, clock_wires


def wire_segments(line):
    if 'ROUTED' not in line and 'NEW' not in line:
        return []
    segments = []
    previous = None
    for x, y in POINT.findall(line):
        if previous is None:
            current = int(x), int(y)
        else:
            current = (previous[0] if x == '*' else int(x), previous[1] if y == '*' else int(y))
            segments.append((previous, current))
        previous = current
    return segments


die, macros, trunk_cells, logic, clock_wires = read_def(input)
draw_units = 'units' in globals() and units == '1'

scale = int(width) / die[0]
height = int(die[1] * scale)
image = pya.QImage(int(width), height, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)


def point(x, y):
    return pya.QPointF(x * scale, height - y * scale)


def draw_segments(segments, color, pen_width):
    painter.setPen(pya.QPen(pya.QBrush(color), pen_width))
    for start, end in segments:
        painter.drawLine(point(*start), point(*end))


painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 2))
painter.drawRect(pya.QRectF(0, 0, int(width) - 1, height - 1))

sizes = {}
for master in {master for master, x, y in macros}:
    with open(f'{lef_dir}/{master}.lef') as text:
        size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text.read())
    sizes[master] = float(size.group(1)) * 1000, float(size.group(2)) * 1000
for master, x, y in macros:
    w, h = sizes[master]
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(90, 90, 90)), 1))
    painter.setBrush(pya.QBrush(pya.QColor(225, 225, 225)))
    painter.drawRect(pya.QRectF(point(x, y + h), point(x + w, y)))
painter.setBrush(pya.QBrush())

if draw_units:
    for unit in [None] + list(UNIT_COLOURS):
        colour = pya.QColor(*UNIT_COLOURS.get(unit, OTHER_COLOUR))
        painter.setPen(pya.QPen(pya.QBrush(colour), 1.2))
        for cell_unit, x, y in logic:
            if cell_unit == unit or (unit is None and cell_unit not in UNIT_COLOURS):
                painter.drawPoint(point(x, y))

levels = [int(m.group(1)) for m in map(TRUNK_NET.match, clock_wires) if m]
if not levels:
    raise RuntimeError(f'{input} has no clock trunk nets')
tap_level = max(levels)
layers = {'leaf': [], 'tap': [], 'trunk': []}
for net, segments in clock_wires.items():
    trunk = TRUNK_NET.match(net)
    if trunk and int(trunk.group(1)) == tap_level:
        layers['tap'].extend(segments)
    elif trunk or net == 'dma_clk':
        layers['trunk'].extend(segments)
    else:
        layers['leaf'].extend(segments)
if not draw_units:
    draw_segments(layers['leaf'], pya.QColor(150, 180, 230), 1)
draw_segments(layers['tap'], pya.QColor(240, 140, 20), 2)
draw_segments(layers['trunk'], pya.QColor(200, 30, 30), 3)

painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 1))
painter.setBrush(pya.QBrush(pya.QColor(200, 30, 30)))
for x, y in trunk_cells:
    painter.drawEllipse(point(x, y), 5, 5)
painter.end()

if not image.save(output, 'PNG'):
    raise RuntimeError(f'cannot write {output}')
