#!/usr/bin/env python3
# ===========================================================================
# check_vt_share.py    threshold-voltage mix of the standard cells
# ===========================================================================

import argparse
import os
import re
import sys

from check_floorplan import CheckError, read_def

SLVT_LIMIT = 35.0

KIT_CELL = re.compile(r'\w+_ASAP7_75t_(R|L|SL|SRAM)$')
MACRO = re.compile(r'fake(ram|regfile)\w*$')
PHYSICAL = re.compile(r'(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+$')

VT_NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INSTANCE = re.compile(rf'({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$', re.S)
DECLARATION = re.compile(r'(input|output|inout|wire|assign|supply0|supply1)\b')


# ---------------------------------------------------------------------------
# Netlist and DEF
# ---------------------------------------------------------------------------

def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    if not text.rstrip().endswith('endmodule'):
        raise CheckError(f'{path} does not end with endmodule and may be cut short')
    masters = []
    modules = 0
    statements = text.split(';')
    for statement in statements[:-1]:
        statement = ' '.join(statement.split())
        while statement.startswith('endmodule'):
            statement = statement[len('endmodule'):].strip()
        if not statement:
            continue
        if statement.startswith('module '):
            modules += 1
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise CheckError(f'{path}: unparsed statement {statement[:80]}')
        masters.append(match.group(1))
    if modules != 1:
        raise CheckError(f'{path}: {modules} modules, where a flat netlist has one')
    return masters


def def_masters(path):
    with open(path, 'rb') as handle:
        handle.seek(max(0, os.path.getsize(path) - 200))
        if b'END DESIGN' not in handle.read():
            raise CheckError(f'{path} has no END DESIGN and may be cut short')
    return [component['master'] for component in read_def(path)['components'].values()]


# ---------------------------------------------------------------------------
# Share
# ---------------------------------------------------------------------------

def vt_count(masters):
    count = {}
    skipped = {'macros': 0, 'physical': 0}
    for master in masters:
        if MACRO.match(master):
            skipped['macros'] += 1
            continue
        if PHYSICAL.match(master):
            skipped['physical'] += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            raise CheckError(f'master {master} is neither a kit cell nor a macro')
        vt = VT_NAMES[match.group(1)]
        count[vt] = count.get(vt, 0) + 1
    if not count:
        raise CheckError('no standard cells')
    return count, skipped


def main():
    parser = argparse.ArgumentParser(description='Share of SLVT cells among the standard cells.')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--netlist')
    source.add_argument('--def', dest='def_file')
    args = parser.parse_args()

    try:
        if args.netlist:
            masters = netlist_masters(args.netlist)
        else:
            masters = def_masters(args.def_file)
        count, skipped = vt_count(masters)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f'VT SHARE CHECK ERROR: {error}')
        return 2

    total = sum(count.values())
    print(f'design           {args.netlist or args.def_file}')
    print(f'standard cells   {total} ({skipped["macros"]} macros, '
          f'{skipped["physical"]} taps, fill and decaps left out)')
    for vt in ('RVT', 'LVT', 'SLVT', 'SRAM'):
        if vt in count or vt != 'SRAM':
            print(f'{vt:<16} {count.get(vt, 0):7d}  {100.0 * count.get(vt, 0) / total:5.1f}%')
    share = 100.0 * count.get('SLVT', 0) / total
    if share > SLVT_LIMIT:
        print(f'VT SHARE CHECK FAIL: SLVT is {share:.1f}% of the cells, over {SLVT_LIMIT:.0f}%')
        return 1
    print(f'VT SHARE CHECK PASS: SLVT {share:.1f}%, at most {SLVT_LIMIT:.0f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
