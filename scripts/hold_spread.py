#!/usr/bin/env python3
"""usage: hold_spread.py FLOW_TSV SIGNOFF_DIR [--mode MODE ...]

Compares the hold slack at FF that the route-stage ECO sees (FLOW_TSV, from
flow/hold_spread.tcl: every endpoint under 30 ps on the flow's extraction)
with the sign-off's hold slack at FF of the same endpoint
(SIGNOFF_DIR/timing/MODE/FF/sta.tsv). The spread of an endpoint is the
flow's slack less the sign-off's, so a positive spread is the sign-off being
more pessimistic. Prints the count, the largest spread, its 99th and 50th
percentiles, and the margin that covers the largest spread, rounded up to a
whole ps.

It fails when a table is missing or unreadable, when no endpoint is in both,
or when more than 2% of the flow's endpoints are missing from the sign-off's
table, since the comparison would then rest on a part of the endpoints.
"""

import argparse
import math
import os
import sys


def flow_slacks(path):
    if not os.path.exists(path):
        raise SystemExit(f'missing {path}')
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != ['mode', 'endpoint', 'slack_ps']:
            raise SystemExit(f'{path}: unexpected header {header}')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                raise SystemExit(f'{path}: unparsed line: {line.strip()}')
            slacks[(fields[0], fields[1])] = float(fields[2])
    if not slacks:
        raise SystemExit(f'{path}: no endpoints')
    return slacks


def signoff_slacks(folder, mode):
    path = os.path.join(folder, 'timing', mode, 'FF', 'sta.tsv')
    if not os.path.exists(path):
        raise SystemExit(f'missing {path}')
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'min' or fields[2] != 'hold':
                continue
            if len(fields) != 7:
                raise SystemExit(f'{path}: unparsed slack line: {line.strip()}')
            endpoint = fields[5]
            value = 1000.0 * float(fields[4])
            slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        raise SystemExit(f'{path}: no hold slack lines')
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('flow')
    parser.add_argument('signoff')
    parser.add_argument('--mode', action='append')
    arguments = parser.parse_args()
    flow = flow_slacks(arguments.flow)
    modes = arguments.mode or sorted({mode for mode, _ in flow})
    spreads = []
    missing = 0
    for mode in modes:
        signoff = signoff_slacks(arguments.signoff, mode)
        for (flow_mode, endpoint), slack in flow.items():
            if flow_mode != mode:
                continue
            if endpoint not in signoff:
                missing += 1
                continue
            spreads.append((slack - signoff[endpoint], mode, endpoint, slack, signoff[endpoint]))
    total = len(spreads) + missing
    if not spreads:
        raise SystemExit('no endpoint in both tables')
    if missing > 0.02 * total:
        raise SystemExit(f'{missing} of {total} flow endpoints are not in the sign-off tables')
    values = [spread for spread, *_ in spreads]
    worst = max(spreads)
    print(f'endpoints under 30 ps in the flow: {total}, in both: {len(spreads)}, missing: {missing}')
    print(f'spread (flow less sign-off): largest {worst[0]:.2f} ps at {worst[2]} ({worst[1]}: flow '
          f'{worst[3]:.2f}, sign-off {worst[4]:.2f}), 99th percentile {percentile(values, 0.99):.2f} ps, '
          f'median {percentile(values, 0.5):.2f} ps, smallest {min(values):.2f} ps')
    print(f'margin covering the largest spread: {max(0, math.ceil(worst[0]))} ps')


if __name__ == '__main__':
    sys.exit(main())
