#!/usr/bin/env python3
# ===========================================================================
# view_table.py    timing views against the routed block, as a table
# ===========================================================================

import argparse
import gzip
import re
import sys


class TableError(Exception):
    pass


INTERFACES = [('spw', r'spw_'), ('spr', r'spr_'), ('axi', r'axi_'), ('ats', r'ats_'),
              ('prq', r'prq_'), ('ahb', r'ahb_'), ('irq', r'irq$')]


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_check(path, view, corner):
    rows = {}
    periods = {}
    references = {}
    head = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            try:
                if fields[0] == 'view':
                    head = fields[1:3]
                elif fields[0] == 'slack':
                    rows[tuple(fields[1:4])] = (float(fields[4]), fields[5])
                elif fields[0] == 'period':
                    periods[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == 'reference':
                    references[fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]), fields[5])
                else:
                    raise TableError(f'{path}: unparsed line: {line.strip()}')
            except (IndexError, ValueError):
                raise TableError(f'{path}: unparsed line: {line.strip()}')
    if head != [view, corner]:
        raise TableError(f'{path} holds {head}, not the {view} at {corner}')
    if not rows:
        raise TableError(f'{path} holds no slack')
    return rows, periods, references


def read_minimum_periods(path):
    data = open(path, 'rb').read()
    text = (gzip.decompress(data) if data[:2] == b'\x1f\x8b' else data).decode()
    periods = {}
    for clock in ('dma_clk', 'fabric_clk'):
        start = text.find(f'pin("{clock}")')
        end = text.find('pin(', start + 1)
        if start < 0:
            raise TableError(f'{path} has no pin {clock}')
        match = re.search(r'timing_type : minimum_period;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)',
                          text[start:end])
        if not match:
            raise TableError(f'{path} has no minimum period of {clock}')
        periods[clock] = float(match.group(1))
    return periods


# Sign-off keeps the worst path of each endpoint. Output ports are endpoints,
# so their figures are whole; an input whose path is not the worst at its
# register is not seen.
def read_signoff(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack':
                continue
            if len(fields) < 7:
                raise TableError(f'{path}: unparsed line: {line.strip()}')
            role, slack, end, start = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            if role in ('setup', 'hold') and '/' not in start:
                direction, port, check = 'in', start, role
            elif role in ('output setup', 'output hold'):
                direction, port, check = 'out', end, role.split()[1]
            else:
                continue
            for name, pattern in INTERFACES:
                if re.match(pattern, port):
                    key = (name, direction, check)
                    if key not in rows or slack < rows[key]:
                        rows[key] = slack
    if not rows:
        raise TableError(f'{path} holds no port slack')
    return rows


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Compares the timing views with the routed block.')
    parser.add_argument('--entry', nargs='+', action='append', required=True,
                        metavar='FIELD', help='DESIGN CORNER BLOCK_TSV MODEL_TSV LIBERTY [SIGNOFF_TSV or -]')
    parser.add_argument('--tolerance', type=float, default=10.0, help='largest difference that passes, in ps')
    parser.add_argument('--note', type=float, default=5.0, help='difference that must be explained, in ps')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    noted = []
    try:
        for entry in args.entry:
            if len(entry) not in (5, 6):
                raise TableError(f'--entry takes 5 or 6 fields, not {len(entry)}')
            design, corner, block_path, model_path, liberty = entry[:5]
            signoff_path = entry[5] if len(entry) == 6 and entry[5] != '-' else None
            block, block_periods, references = read_check(block_path, 'block', corner)
            model, _, _ = read_check(model_path, 'model', corner)
            view_periods = read_minimum_periods(liberty)
            signoff = read_signoff(signoff_path) if signoff_path else {}

            lines.append(f'{design} at {corner}')
            for clock, (early, late, mean, pin) in sorted(references.items()):
                lines.append(f'  {clock:<10} budgets count from {pin}: {early:.2f} ps early, {late:.2f} late, '
                             f'register mean {mean:.2f}')
            if not signoff_path:
                lines.append('  no sign-off timing of this layout was read')
            lines.append('')
            lines.append(f'  {"interface":<9} {"direction":<9} {"check":<6} {"model":>8} {"block":>8} '
                         f'{"difference":>10} {"sign-off":>8}  worst port of the block')

            for name, _ in INTERFACES:
                for direction in ('in', 'out'):
                    for check in ('setup', 'hold'):
                        key = (name, direction, check)
                        if key not in block and key not in model:
                            continue
                        if key not in block or key not in model:
                            raise TableError(f'{design} at {corner}: {name} {direction} {check} is timed '
                                             f'in only one of block and model')
                        block_slack, port = block[key]
                        model_slack = model[key][0]
                        difference = model_slack - block_slack
                        shown = f'{signoff[key]:8.2f}' if key in signoff else f'{"-":>8}'
                        mark = ''
                        if abs(difference) > args.tolerance:
                            mark = '  FAIL'
                            failures.append(f'{design} {corner} {name} {direction} {check}: model {model_slack:.2f}, '
                                            f'block {block_slack:.2f}, difference {difference:+.2f} ps')
                        elif abs(difference) > args.note:
                            mark = f'  over {args.note:g} ps'
                            noted.append(f'{design} {corner} {name} {direction} {check} {difference:+.2f} ps')
                        lines.append(f'  {name:<9} {direction:<9} {check:<6} {model_slack:8.2f} {block_slack:8.2f} '
                                     f'{difference:+10.2f} {shown}  {port}{mark}')

            lines.append('')
            lines.append(f'  {"clock":<10} {"view minimum period":>19} {"block period less register slack":>33} '
                         f'{"difference":>10}')
            for clock, (period, worst) in sorted(block_periods.items()):
                block_period = period - worst
                difference = view_periods[clock] - block_period
                mark = ''
                if abs(difference) > args.tolerance:
                    mark = '  FAIL'
                    failures.append(f'{design} {corner} {clock} minimum period: view {view_periods[clock]:.2f}, '
                                    f'block {block_period:.2f}, difference {difference:+.2f} ps')
                elif abs(difference) > args.note:
                    mark = f'  over {args.note:g} ps'
                    noted.append(f'{design} {corner} {clock} minimum period {difference:+.2f} ps')
                lines.append(f'  {clock:<10} {view_periods[clock]:19.2f} {block_period:33.2f} {difference:+10.2f}{mark}')
            lines.append('')
    except (TableError, OSError, KeyError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        print(f'VIEW CHECK ERROR: {error}')
        return 2

    header = [
        'Port slack in ps of each timing view in a one-instance wrapper (model) and of the routed',
        'block with its own parasitics (block), at one corner each, with the port budgets of the',
        'Carballo-TDMA specification, section 8. The difference is model less block.',
        '',
    ]
    if failures:
        verdict = f'VIEW CHECK FAIL: {len(failures)} figures differ by more than {args.tolerance:g} ps'
    else:
        verdict = f'VIEW CHECK PASS: every figure within {args.tolerance:g} ps, {len(noted)} over {args.note:g} ps'
    text = '\n'.join(header + lines + [f'FAIL {failure}' for failure in failures] + [verdict]) + '\n'
    with open(args.output, 'w') as handle:
        handle.write(text)
    print(text, end='')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
