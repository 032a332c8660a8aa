#!/usr/bin/env python3
"""usage: scan_shift.py prepare FOLDER NETLIST CHAINS [--cut CHAIN] | judge FOLDER [--expect-fail]"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_xcheck import MACRO_MODELS, ROOT, write_kit_models  # noqa: E402

CHAIN_COUNT = 16


# CHAIN FILE
def tcl_words(text):
    """Splits a Tcl list whose items are bare words or braced words."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == '{':
            end = text.index('}', position)
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_chains(path):
    chains = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip():
                continue
            words = tcl_words(line)
            if len(words) < 4 or words[0] != 'chain':
                raise SystemExit('{} line {}: not a chain line'.format(path, number))
            index, port, length = int(words[1]), words[2], int(words[3])
            members = [re.sub(r'\\([\[\]])', r'\1', word) for word in words[4:]]
            if len(members) != length:
                raise SystemExit('{} line {}: {} flops listed for a length of {}'.format(
                    path, number, len(members), length))
            chains[index] = (port, members)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise SystemExit('{}: chains {} found, 0 to {} expected'.format(path, sorted(chains), CHAIN_COUNT - 1))
    return chains


# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)


def flop_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell.startswith('SDF'):
            cells[name[1:] if name.startswith('\\') else name] = (cell, match.start(3), match.end(3))
    return cells


def prepare(folder, netlist, chain_file, cut):
    os.makedirs(folder, exist_ok=True)
    for name in ('sim.log', 'exit'):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    chains = read_chains(chain_file)
    with open(netlist) as source:
        text = source.read()
    cells = flop_cells(text)
    listed = sum(len(members) for _, members in chains.values())
    if listed != len(cells):
        raise SystemExit('{} scan flops in the netlist, {} in the chains'.format(len(cells), listed))

    # Latency in rising edges. Flops of the falling edge lead their chain,
    # and the first rising flop after them takes their bit half a cycle later.
    lines = []
    for index in range(CHAIN_COUNT):
        port, members = chains[index]
        edges = []
        for name in members:
            if name not in cells:
                raise SystemExit('chain {}: {} is not a scan flop of the netlist'.format(index, name))
            edges.append('fall' if cells[name][0].startswith('SDFL') else 'rise')
        falling = edges.count('fall')
        if edges[:falling] != ['fall'] * falling:
            raise SystemExit('chain {}: a falling-edge flop follows a rising-edge one'.format(index))
        length = len(members)
        latency = length - 1 if falling else length
        lines.append('{:04x}{:04x}'.format(latency, length & 1))
        print('chain {:2d} on {}: {} flops, {} on the falling edge, latency {}'.format(
            index, port, length, falling, latency))
    with open(os.path.join(folder, 'chains.hex'), 'w') as out:
        out.write('\n'.join(lines) + '\n')

    # A broken copy: one flop in the middle of a chain loses its scan input.
    design = os.path.abspath(netlist)
    if cut is not None:
        members = chains[cut][1]
        name = members[len(members) // 2]
        _, start, end = cells[name]
        pins, count = re.subn(r'\.SI\([^)]*\)', ".SI(1'b0)", text[start:end])
        if count != 1:
            raise SystemExit('no SI pin on {}'.format(name))
        design = os.path.join(folder, 'cut_netlist.v')
        with open(design, 'w') as out:
            out.write(text[:start] + pins + text[end:])
        print('chain {} cut at {} ({} of {})'.format(cut, name, len(members) // 2 + 1, len(members)))

    cell_models = os.path.join(folder, 'kit_cells.v')
    write_kit_models(cell_models)
    files = [os.path.join(ROOT, 'scripts/scan_shift.sv'), design] + \
        [os.path.join(ROOT, name) for name in MACRO_MODELS] + [cell_models]
    with open(os.path.join(folder, 'files.f'), 'w') as out:
        out.write('\n'.join(files) + '\n')
        out.write('+chains={}\n'.format(os.path.abspath(os.path.join(folder, 'chains.hex'))))


def judge(folder, expect_fail):
    try:
        with open(os.path.join(folder, 'exit')) as status:
            exit_code = int(status.read().strip())
        with open(os.path.join(folder, 'sim.log')) as log:
            lines = log.read().splitlines()
    except (OSError, ValueError) as error:
        print('scan_shift: FAIL, no simulation result ({})'.format(error))
        return 1
    summary = [line for line in lines if re.match(r'SCAN chain \d+: latency', line)]
    for line in lines:
        if line.startswith('SCAN') or ' SCAN ' in line:
            print(line)
    passed = exit_code == 0 and 'SCAN PASS' in lines and len(summary) == CHAIN_COUNT
    mismatched = [line for line in summary if not line.endswith(' 0 wrong')]
    if expect_fail:
        if not passed and len(summary) == CHAIN_COUNT and len(mismatched) == 1:
            print('scan_shift cut chain: pass, exactly the cut chain fails')
            return 0
        print('scan_shift cut chain: FAIL, the cut was not caught on exactly one chain')
        return 1
    if passed:
        print('scan_shift: pass, {} chains'.format(CHAIN_COUNT))
        return 0
    print('scan_shift: FAIL, exit {} (see {}/sim.log)'.format(exit_code, folder))
    return 1


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == 'prepare':
        cut = None
        if len(sys.argv) == 7 and sys.argv[5] == '--cut':
            cut = int(sys.argv[6])
        elif len(sys.argv) != 5:
            raise SystemExit(__doc__)
        prepare(sys.argv[2], sys.argv[3], sys.argv[4], cut)
        return 0
    if len(sys.argv) in (3, 4) and sys.argv[1] == 'judge':
        return judge(sys.argv[2], len(sys.argv) == 4 and sys.argv[3] == '--expect-fail')
    raise SystemExit(__doc__)


if __name__ == '__main__':
    sys.exit(main())
