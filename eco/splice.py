#!/usr/bin/env python3
"""usage: splice.py EDIT_DEF HELD_ROUTE_DEF HELD_NETS START_DEF OUT_DEF REPORT

Takes every regular net's wiring from the routed scratch DEF, in which the
held clock nets were special, and every held clock net's wiring from the DEF
written before routing. The report counts the nets whose wiring differs from
the 1.0 final DEF.
"""

import sys


def read_def(path):
    """Returns the text before NETS, the NETS entries by name, their order, and the rest."""
    with open(path) as source:
        lines = source.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.lstrip()
        if stripped.startswith('- '):
            current = stripped.split()[1]
            if current in entries:
                raise SystemExit('{}: net {} twice'.format(path, current))
            entries[current] = [line]
            order.append(current)
        elif current is None:
            raise SystemExit('{}: text before the first net: {}'.format(path, line.strip()))
        else:
            entries[current].append(line)
    return ''.join(lines[:start]), entries, order, ''.join(lines[end:])


def main():
    edit_path, routed_path, held_path, start_path, out_path, report_path = sys.argv[1:7]
    with open(held_path) as source:
        held = {line.split()[0] for line in source if line.strip()}
    head, edit, order, tail = read_def(edit_path)
    _, routed, _, _ = read_def(routed_path)
    _, start, _, _ = read_def(start_path)

    merged = []
    for name in order:
        if name in held:
            merged.append(edit[name])
        elif name in routed:
            merged.append(routed[name])
        else:
            raise SystemExit('net {} is neither held nor in the routed DEF'.format(name))
    missing = held - set(order)
    if missing:
        raise SystemExit('held nets not in the edited DEF: ' + ' '.join(sorted(missing)[:5]))
    with open(out_path, 'w') as out:
        out.write(head)
        out.write('NETS {} ;\n'.format(len(order)))
        for entry in merged:
            out.writelines(entry)
        out.write(tail)

    changed = [name for name, entry in zip(order, merged) if name in start and ''.join(entry) != ''.join(start[name])]
    added = [name for name in order if name not in start]
    held_changed = [name for name in changed if name in held]
    with open(report_path, 'w') as out:
        out.write('nets {}\n'.format(len(order)))
        out.write('held clock nets {}\n'.format(len(held)))
        out.write('held clock nets changed {}\n'.format(len(held_changed)))
        out.write('1.0 nets rewired {}\n'.format(len(changed)))
        out.write('new nets {}\n'.format(len(added)))
        for name in changed:
            out.write('rewired {}\n'.format(name))
    if held_changed:
        raise SystemExit('held clock nets changed: ' + ' '.join(held_changed[:5]))


if __name__ == '__main__':
    main()
