#!/usr/bin/env python3
"""usage: timing_census.py REPORT [--out TSV]

Counts the failing setup endpoints of one stage's database, from the full
path report that flow/timing_census.tcl writes (one worst path for each
failing endpoint), by where the path ends and by its cause, and prints RST
tables of the count, the worst slack and the total negative slack of each.

Where: the port that starts or ends the path; the macro read (a macro's
output starts it) or macro input (it ends on a macro pin); the unpack engine;
a clock gate's enable; the hit pipeline stage whose register the path
loads, E0 (intake) to E8 (output register); or the unit. With --signoff it
gives the worst setup slack of each group from a sign-off run's SS table.

Cause, first match wins: a clock gate enable; macro clock-to-q; a port's
budget; wire and fanout (wire delay over 35% of the data path, or a net of
24 loads or more); otherwise logic depth, with the number of gates.

Skew is the capture clock's arrival less the launch clock's, with the
pessimism that the common clock path gives back; a port path counts its
launch as the port's external clock.

A path that the script cannot read stops it: every block must give a start,
an end, an arrival, a slack and at least one cell.
"""

import argparse
import re
import sys
from collections import OrderedDict

WIRE_SHARE = 0.35
FANOUT = 24

POINT = re.compile(r'^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$')
PORT_POINT = re.compile(r'^\s*(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((in|out)\)\s*$')


def strip_bits(name):
    return re.sub(r'\[\d+\]', '', name)


def is_port(point):
    return '/' not in point and '.' not in point and '$' not in point


def where(start, end):
    if is_port(start):
        return 'port ' + strip_bits(start)
    if is_port(end):
        return 'port ' + strip_bits(end)
    if 'clock_gate' in end or end.startswith('clockgate'):
        return 'clock gate enables'
    if 'u_macro' in start:
        return 'macro read'
    if 'u_macro' in end:
        return 'macro input'
    if end.startswith('u_unpack'):
        return 'unpack engine'
    match = re.search(r'_e([3-7])(\[|\$|$)', end)
    if end.startswith('g_lane') and match:
        return 'E' + match.group(1)
    if end.startswith('g_lane'):
        return 'lane, other'
    if end.startswith('u_output'):
        return 'E8 output'
    if end.startswith('u_lookup.first_') or re.match(r'u_lookup\.(ce|we|addr|write_tag|write_data)\b', end):
        return 'E1'
    if end.startswith('u_lookup.second_'):
        return 'E2'
    if end.startswith('u_intake'):
        return 'E0 intake'
    if end.startswith('u_lookup'):
        return 'lookup, other'
    return end.split('.')[0]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    blocks = [block for block in re.split(r'\n(?=Startpoint: )', text) if block.startswith('Startpoint: ')]
    paths = []
    for block in blocks:
        start = re.search(r'^Startpoint: (\S+)', block, re.M)
        end = re.search(r'^Endpoint: (\S+)', block, re.M)
        slack = re.search(r'^\s*(-?[\d.]+)\s+slack \(VIOLATED\)', block, re.M)
        arrival = re.search(r'^\s*(-?[\d.]+)\s+data arrival time', block, re.M)
        if not (start and end and slack and arrival):
            raise SystemExit(f'{path}: unreadable path block:\n{block[:400]}')
        launch_text, capture_text = block.split('data arrival time', 1)
        launch_clock = re.search(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay', launch_text, re.M)
        capture_clock = re.search(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay', capture_text, re.M)
        crpr = re.search(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism', capture_text, re.M)
        gates = 0
        wire = 0.0
        cell = 0.0
        fanout = 0
        first = True
        for line in launch_text.splitlines():
            match = POINT.match(line) or PORT_POINT.match(line)
            if not match:
                continue
            load, delay, _, pin, _ = match.groups()
            delay = float(delay)
            if first:
                first = False      # the start point itself: a clock pin or an input port
                continue
            if load is None:
                wire += delay      # an input pin: the wire up to it
            else:
                cell += delay
                gates += 1
                fanout = max(fanout, int(load))
        if gates == 0:
            raise SystemExit(f'{path}: no cell on the path to {end.group(1)}')
        paths.append({
            'start': start.group(1), 'end': end.group(1), 'slack': float(slack.group(1)),
            'gates': gates, 'wire': wire, 'cell': cell, 'fanout': fanout,
            'skew': (float(capture_clock.group(1)) - float(launch_clock.group(1))
                     + (float(crpr.group(1)) if crpr else 0.0)
                     if launch_clock and capture_clock else 0.0),
        })
    return paths


def cause(path):
    if 'clock_gate' in path['end'] or path['end'].endswith('/ENA'):
        return 'clock gate enable'
    if 'u_macro' in path['start']:
        return 'macro clock-to-q'
    if is_port(path['start']) or is_port(path['end']):
        return 'port budget'
    data = path['wire'] + path['cell']
    if data > 0 and path['wire'] / data > WIRE_SHARE or path['fanout'] >= FANOUT:
        return 'wire and fanout'
    return 'logic depth'


def table(title, key, paths):
    groups = OrderedDict()
    for path in sorted(paths, key=lambda path: path['slack']):
        groups.setdefault(key(path), []).append(path)
    rows = []
    for name, members in groups.items():
        worst = min(members, key=lambda path: path['slack'])
        rows.append((name, len(members), worst['slack'], sum(path['slack'] for path in members),
                     sum(path['gates'] for path in members) / len(members),
                     sum(path['skew'] for path in members) / len(members),
                     f"{strip_bits(worst['start'])} to {strip_bits(worst['end'])}"))
    header = ('Group', 'Endpoints', 'WNS ps', 'TNS ps', 'Gates, mean', 'Skew, mean ps', 'Worst path')
    cells = [header] + [(name, str(count), f'{wns:.1f}', f'{tns:.1f}', f'{gates:.1f}', f'{skew:.1f}', worst)
                        for name, count, wns, tns, gates, skew, worst in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    print(title)
    print('-' * len(title))
    print()
    print(rule)
    print(' '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells[1:]:
        print(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    return rows


def stages(folder, mode, corner):
    """Worst setup slack of every endpoint group in a sign-off run's table."""
    path = f'{folder}/timing/{mode}/{corner}/sta.tsv'
    groups = {}
    count = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'max' or fields[2] not in ('setup', 'output setup'):
                continue
            if len(fields) != 7:
                raise SystemExit(f'{path}: unparsed slack line: {line.strip()}')
            slack = 1000.0 * float(fields[4])
            end = fields[5].rpartition('/')[0] if '/' in fields[5] else fields[5]
            start = fields[6].rpartition('/')[0] if '/' in fields[6] else fields[6]
            name = where(start, end)
            worst, number = groups.get(name, (slack, 0))
            groups[name] = (min(worst, slack), number + 1)
            count += 1
    if not count:
        raise SystemExit(f'{path}: no setup slack lines')
    title = f'Worst setup slack by where the path ends ({mode}, {corner})'
    print(title)
    print('-' * len(title))
    print()
    width = max(len(name) for name in groups)
    rule = '=' * width + ' ========= ======='
    print(rule)
    print('Group'.ljust(width) + ' Endpoints WNS ps')
    print(rule)
    for name, (worst, number) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f'{name.ljust(width)} {str(number).ljust(9)} {worst:.1f}')
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('report', help='a census report, or with --signoff a sign-off run folder')
    parser.add_argument('--out')
    parser.add_argument('--signoff', action='store_true',
                        help='give the worst setup slack of every group from a sign-off run\'s SS table')
    arguments = parser.parse_args()
    if arguments.signoff:
        return stages(arguments.report, 'func', 'SS')
    paths = parse(arguments.report)
    with open(arguments.report + '.count') as handle:
        declared = int(re.search(r'failing_endpoints (\d+)', handle.read()).group(1))
    if declared != len(paths):
        raise SystemExit(f'{arguments.report}: {len(paths)} paths read, {declared} failing endpoints counted')
    print(f'{len(paths)} failing endpoints, worst {min((p["slack"] for p in paths), default=0):.1f} ps, '
          f'total {sum(p["slack"] for p in paths):.1f} ps')
    print()
    table('By where the path ends', lambda path: where(path['start'], path['end']), paths)
    table('By cause', cause, paths)
    if arguments.out:
        with open(arguments.out, 'w') as handle:
            handle.write('slack_ps\twhere\tcause\tgates\twire_ps\tcell_ps\tfanout\tskew_ps\tstart\tend\n')
            for path in paths:
                handle.write(f"{path['slack']:.1f}\t{where(path['start'], path['end'])}\t{cause(path)}\t"
                             f"{path['gates']}\t{path['wire']:.1f}\t{path['cell']:.1f}\t{path['fanout']}\t"
                             f"{path['skew']:.1f}\t{path['start']}\t{path['end']}\n")


if __name__ == '__main__':
    sys.exit(main())
