#!/usr/bin/env python3
"""usage: worst_paths.py SIGNOFF_FOLDER [SETUP_COUNT HOLD_COUNT]

Prints the worst setup endpoints at SS and the worst hold endpoints at FF of
the functional mode, from the endpoint slacks that a sign-off run keeps in
timing/func/CORNER/sta.tsv, as RST tables with each path's class.
"""

import os
import re
import sys

# Path classes, first match wins. Each rule sees the start and end points.
MACRO = re.compile(r'u_macro/')
CORE_TO_APB = re.compile(r'^(u_apb|u_counters\.(profile_seen|invalidate_seen|snapshot_done|reset_state|snapshot))')
SYNCHRONIZER = re.compile(r'u_sync|_sync\.|sync_stage|u_reset_sync')


def is_port(point):
    return '/' not in point and '$' not in point and '.' not in point


def path_class(start, end):
    if is_port(start) or is_port(end):
        return 'port'
    if SYNCHRONIZER.search(end) or (start.startswith('u_apb') != end.startswith('u_apb')):
        return 'crossing'
    if end.endswith('/SI'):
        return 'scan shift'
    if MACRO.search(start):
        return 'macro read to lane' if end.startswith('g_lane') else 'macro read'
    if end.startswith('u_unpack') or start.startswith('u_unpack'):
        return 'unpack extractor'
    if end.startswith('u_lookup') or end.startswith('u_bank') or MACRO.search(end):
        return 'lookup and fill'
    if end.startswith('g_lane'):
        return 'lane datapath'
    if end.startswith('u_output'):
        return 'lane to output' if start.startswith('g_lane') else 'output'
    return 'other'


def endpoints(folder, corner, kind):
    path = os.path.join(folder, 'timing', 'func', corner, 'sta.tsv')
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != kind:
                continue
            if len(fields) != 7:
                raise SystemExit('{}: unparsed slack line: {}'.format(path, line.strip()))
            rows.append((float(fields[4]), fields[5], fields[6], fields[2]))
    if not rows:
        raise SystemExit('{}: no {} slack lines'.format(path, kind))
    rows.sort()
    return rows


def table(title, rows):
    print(title)
    print()
    lines = [('{:+.1f} ps'.format(slack * 1000.0), '``{}``'.format(end), '``{}``'.format(start),
              path_class(start, end)) for slack, end, start, _ in rows]
    header = ('Slack', 'Endpoint', 'Startpoint', 'Class')
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(4)]
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    for line in [header, None] + lines + [None]:
        print(rule if line is None else ' '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print()


def main():
    if len(sys.argv) not in (2, 4):
        raise SystemExit(__doc__)
    folder = sys.argv[1]
    setup_count, hold_count = (int(sys.argv[2]), int(sys.argv[3])) if len(sys.argv) == 4 else (10, 5)
    table('Setup at SS, mode func', endpoints(folder, 'SS', 'max')[:setup_count])
    table('Hold at FF, mode func', endpoints(folder, 'FF', 'min')[:hold_count])


if __name__ == '__main__':
    main()
