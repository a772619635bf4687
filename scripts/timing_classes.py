#!/usr/bin/env python3
"""Sorts the sign-off's timed endpoints of one mode and corner into the path classes of the speed grade."""

import argparse
import re
import sys

# CLASSES
# The first class whose pattern matches the endpoint and its worst path's startpoint wins.
# The register file is the only axi_clk logic.
REGISTER_FILE = r'^u_regs\.'
CLASSES = [
    ('change guard', lambda end, start: re.search(r'(^|\.)guard\w*\[', end) or re.search(r'(^|\.)guard\w*\[', start)),
    ('macro read', lambda end, start: re.search(r'/A_DOUT\[', start)),
    ('into the macro', lambda end, start: re.search(r'u_macro/A_', end)),
    ('scan enable port', lambda end, start: start == 'scan_en'),
    ('scan ports', lambda end, start: re.match(r'scan_(in|out)\[', start) or re.match(r'scan_out\[', end)),
    ('AXI ports', lambda end, start: start.startswith('axi_') or end.startswith('axi_')),
    ('link and pixel ports', lambda end, start: re.match(r'(lnk[ab]_|pix_|te$)', start) or re.match(r'(lnk[ab]_|pix_|te$)', end)),
    ('reset pins', lambda end, start: start in ('rst_n', 'axi_rst_n')),
    ('axi_clk gates', lambda end, start: re.match(REGISTER_FILE, end) and end.endswith('/GATE')),
    ('clk gating checks', lambda end, start: end.endswith('/GATE')),
    ('axi_clk registers', lambda end, start: re.match(REGISTER_FILE, end) and re.match(REGISTER_FILE, start)),
    ('crossings', lambda end, start: bool(re.match(REGISTER_FILE, end)) != bool(re.match(REGISTER_FILE, start))),
    ('grant and guard', lambda end, start: re.match(r'g_bank\[\d+\]\.u_bank\.', end)),
    ('other clk registers', lambda end, start: True),
]


def classify(end, start):
    for name, rule in CLASSES:
        if rule(end, start):
            return name
    raise ValueError(f'no class for {end}')


def read_slacks(path):
    slacks = {'max': [], 'min': []}
    ended = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'end':
                ended = True
            if fields[0] != 'slack':
                continue
            if len(fields) != 7 or fields[1] not in slacks:
                sys.exit(f'{path}:{number}: unparsed slack line')
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f'{path}:{number}: slack is not a number')
            slacks[fields[1]].append((slack, fields[5], fields[6]))
    if not ended:
        sys.exit(f'{path}: the table has no end line, so the timing run did not finish')
    if not slacks['max'] or not slacks['min']:
        sys.exit(f'{path}: no setup or no hold endpoints')
    return slacks


def summarize(slacks, near):
    rows = {}
    for side in ('max', 'min'):
        for slack, end, start in slacks[side]:
            row = rows.setdefault(classify(end, start), {'count': 0, 'max': None, 'min': None, 'failing': 0, 'near': 0, 'worst': ''})
            if side == 'max':
                row['count'] += 1
                row['failing'] += slack < 0
                row['near'] += 0 <= slack < near
            if row[side] is None or slack < row[side]:
                row[side] = slack
                if side == 'max':
                    row['worst'] = f'{start} -> {end}'
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table', help="the sign-off's endpoint table of one mode and corner (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument('--hold-table', help='takes the hold slacks from this table instead, such as the fast corner of the mode')
    parser.add_argument('--near', type=float, default=0.3, help='setup slack under which a path counts as near, in ns')
    parser.add_argument('--shift', type=float, default=0.0, help='added to every setup slack, as a forecast at another period')
    parser.add_argument('--axi-shift', type=float, default=None, help='added instead to axi_clk registers, gates and AXI ports')
    arguments = parser.parse_args()

    slacks = read_slacks(arguments.table)
    if arguments.hold_table:
        slacks['min'] = read_slacks(arguments.hold_table)['min']
    if arguments.shift:
        axi_shift = arguments.shift if arguments.axi_shift is None else arguments.axi_shift
        slacks['max'] = [(slack + (axi_shift if classify(end, start) in ('axi_clk registers', 'axi_clk gates', 'AXI ports')
                                   else arguments.shift), end, start) for slack, end, start in slacks['max']]
    rows = summarize(slacks, arguments.near)

    print(f"{'class':22} {'endpoints':>9} {'setup':>8} {'failing':>7} {'near':>5} {'hold':>7}  worst setup path")
    for name, _ in CLASSES:
        if name not in rows:
            continue
        row = rows[name]
        setup = 'none' if row['max'] is None else f"{row['max']:.3f}"
        hold = 'none' if row['min'] is None else f"{row['min']:.3f}"
        print(f"{name:22} {row['count']:9d} {setup:>8} {row['failing']:7d} {row['near']:5d} {hold:>7}  {row['worst']}")


if __name__ == '__main__':
    main()
