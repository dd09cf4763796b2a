#!/usr/bin/env python3
# ===========================================================================
# check_utilization.py    standard-cell utilization of a placed layout
# ===========================================================================

import argparse
import os
import sys

from check_floorplan import CheckError, read_def, read_lef

MACRO_NAMES = ['fakeram_256x128', 'fakeram7_64x256', 'fakeram_256x64',
               'fakeregfile_64x64', 'fakeregfile_32x46']

# Taps, fill and decaps are physical only and take no part in the figure.
PHYSICAL_CLASSES = ('CORE WELLTAP', 'CORE SPACER', 'ENDCAP')


def kit_lefs():
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
    lefs = [os.path.join(platform, f'asap7sc7p5t_28_{vt}_1x_220121a.lef') for vt in ('R', 'L', 'SL')]
    return lefs + [os.path.join(platform, f'{name}.lef') for name in MACRO_NAMES]


def read_whole_def(path):
    with open(path, 'rb') as handle:
        handle.seek(max(0, os.path.getsize(path) - 200))
        if b'END DESIGN' not in handle.read():
            raise CheckError(f'{path} has no END DESIGN and may be cut short')
    return read_def(path)


def utilization(design, masters):
    dbu = design['units']
    rows = design['rows']
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise CheckError('fewer than two row heights')
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core_x = (max(row[0] + row[2] * row[3] for row in rows) - min(row[0] for row in rows)) / dbu
    core_y = (heights[-1] + row_height - heights[0]) / dbu

    cells = 0.0
    macros = 0.0
    count = {'cells': 0, 'macros': 0, 'physical': 0}
    for name, component in design['components'].items():
        master = masters.get(component['master'])
        if master is None:
            raise CheckError(f'{name}: master {component["master"]} is in no LEF')
        width, height = master['size']
        if master['class'].startswith('BLOCK'):
            if component['place'] is None:
                raise CheckError(f'macro {name} is not placed')
            macros += width * height
            count['macros'] += 1
        elif master['class'].startswith(PHYSICAL_CLASSES):
            count['physical'] += 1
        elif master['class'].startswith('CORE'):
            cells += width * height
            count['cells'] += 1
        else:
            raise CheckError(f'{name}: master {component["master"]} has class {master["class"]}')
    if not count['cells'] or not count['macros']:
        raise CheckError(f'{count["cells"]} standard cells and {count["macros"]} macros')
    free = core_x * core_y - macros
    return 100.0 * cells / free, cells, core_x * core_y, macros, count


def main():
    parser = argparse.ArgumentParser(description='Standard-cell area over the core less the macros.')
    parser.add_argument('--def', dest='def_file', required=True,
                        help='floorplan with the scan flops in, before placement buffers')
    parser.add_argument('--placed', help='placed layout, whose figure is reported beside')
    parser.add_argument('--target', type=float, required=True, help='starting utilization, percent')
    parser.add_argument('--tolerance', type=float, default=1.0, help='points allowed either side')
    parser.add_argument('--lef', action='append', default=[])
    args = parser.parse_args()

    try:
        masters = {}
        for lef in args.lef or kit_lefs():
            read_lef(lef, masters)
        figure, cells, core, macros, count = utilization(read_whole_def(args.def_file), masters)
        placed = utilization(read_whole_def(args.placed), masters) if args.placed else None
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'UTILIZATION CHECK ERROR: {error}')
        return 2

    low, high = args.target - args.tolerance, args.target + args.tolerance
    print(f'floorplan        {args.def_file}')
    print(f'core             {core:10.1f} um2')
    print(f'macros           {macros:10.1f} um2 in {count["macros"]} macros')
    print(f'standard cells   {cells:10.1f} um2 in {count["cells"]} cells '
          f'({count["physical"]} taps, fill and decaps left out)')
    print(f'starting         {figure:.1f}% (target {args.target:.0f}%, {low:.0f} to {high:.0f}%)')
    if placed:
        if abs(placed[2] - core) > 0.01 or abs(placed[3] - macros) > 0.01:
            print(f'UTILIZATION CHECK ERROR: {args.placed} has another core or macro area')
            return 2
        print(f'placed           {placed[0]:.1f}% ({placed[1]:.1f} um2 in {placed[4]["cells"]} cells, '
              f'not judged)')
    if not low <= figure <= high:
        print(f'UTILIZATION CHECK FAIL: {figure:.1f}% lies outside {low:.0f} to {high:.0f}%')
        return 1
    print('UTILIZATION CHECK PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
