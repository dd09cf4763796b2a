#!/usr/bin/env python3
# ===========================================================================
# bad_inputs.py    kept-pin check run on damaged layouts
# ===========================================================================

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, '..', '..', 'scripts', 'pin_order.py')
sys.path.insert(0, os.path.dirname(SCRIPT))
import pin_order  # noqa: E402


# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

# One south pin one M5 track (48 nm) east, and two north neighbours swapped
def damaged_def(source, target, south, north):
    pins, units = pin_order.read_def(source)
    edges = pin_order.by_edge(pins)
    names = [pin.name for pin in edges['north']]
    if north not in names or names.index(north) + 1 >= len(names):
        raise SystemExit(f'{north} is not a north pin with an east neighbour')
    neighbour = names[names.index(north) + 1]
    if south not in [pin.name for pin in edges['south']]:
        raise SystemExit(f'{south} is not a south pin')

    places = {}
    with open(source) as handle:
        lines = handle.readlines()
    section = False
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ['PINS']:
            section = True
        elif words[:2] == ['END', 'PINS']:
            break
        elif section and words[:1] == ['-']:
            current = words[1]
        elif section and current in (south, north, neighbour) and 'FIXED' in words:
            places[current] = index
    if len(places) != 3:
        raise SystemExit(f'found the places of {sorted(places)} only')

    def point(line):
        words = line.split()
        at = words.index('FIXED')
        return int(words[at + 2]), int(words[at + 3])

    def moved(line, x, y):
        words = line.split()
        at = words.index('FIXED')
        words[at + 2], words[at + 3] = str(x), str(y)
        return line[:len(line) - len(line.lstrip())] + ' '.join(words) + '\n'

    x, y = point(lines[places[south]])
    lines[places[south]] = moved(lines[places[south]], x + 48 * units // 1000, y)
    first, second = point(lines[places[north]]), point(lines[places[neighbour]])
    lines[places[north]] = moved(lines[places[north]], *second)
    lines[places[neighbour]] = moved(lines[places[neighbour]], *first)
    with open(target, 'w') as handle:
        handle.writelines(lines)
    return neighbour


def truncated_def(source, target):
    with open(source) as handle, open(target, 'w') as output:
        for line in handle:
            output.write(line)
            if line.startswith('PINS'):
                output.write(next(handle))
                break


def garbled_pin_file(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    at = next(index for index, line in enumerate(lines) if line.startswith('place_pin'))
    lines[at] = lines[at].replace('-location {', '-location {x')
    with open(target, 'w') as handle:
        handle.writelines(lines)


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run(base, revision):
    result = subprocess.run([sys.executable, SCRIPT, 'compare', base, revision],
                            capture_output=True, text=True)
    print(result.stdout.rstrip())
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description='Runs the kept-pin check on damaged copies of a revision.')
    parser.add_argument('--base', required=True, help='final DEF of the base')
    parser.add_argument('--revision', required=True, help='final DEF of the revision')
    parser.add_argument('--work', required=True)
    parser.add_argument('--south', default='axi_awaddr[11]')
    parser.add_argument('--north', default='spr_req_addr[2]')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    passed = failed = 0

    def expect(title, code, output, wanted_code, wanted_lines):
        nonlocal passed, failed
        missing = [line for line in wanted_lines if line not in output]
        if code == wanted_code and not missing:
            passed += 1
            print(f'=== {title}: exit {code} as expected')
        else:
            failed += 1
            print(f'=== {title}: exit {code}, wanted {wanted_code}; missing lines {missing}')

    print('=== the real pair')
    code, output = run(args.base, args.revision)
    expect('real pair', code, output, 0, ['KEPT PINS PASS'])

    bad = os.path.join(args.work, 'moved.def')
    neighbour = damaged_def(args.revision, bad, args.south, args.north)
    print(f'=== {args.south} one track east, {args.north} and {neighbour} swapped')
    code, output = run(args.base, bad)
    expect('moved and swapped pins', code, output, 1,
           [f'FAIL south {args.south}: moved', f'FAIL north {args.north}: moved',
            f'FAIL north {neighbour}: moved', 'FAIL north order', 'KEPT PINS FAIL'])

    cut = os.path.join(args.work, 'cut.def')
    truncated_def(args.revision, cut)
    print('=== a DEF cut off inside PINS')
    code, output = run(args.base, cut)
    expect('cut DEF', code, output, 2, ['KEPT PINS ERROR'])

    pin_file = os.path.join(args.work, 'revision_pins.tcl')
    garbled = os.path.join(args.work, 'garbled_pins.tcl')
    pin_order.write_pin_file(args.revision, pin_file, 'revision')
    garbled_pin_file(pin_file, garbled)
    print('=== a pin-order file with an unparsed number')
    code, output = run(args.base, garbled)
    expect('garbled pin file', code, output, 2, ['KEPT PINS ERROR', 'unparsed number'])

    print('=== a missing file')
    code, output = run(args.base, os.path.join(args.work, 'none.def'))
    expect('missing file', code, output, 2, ['KEPT PINS ERROR'])

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
