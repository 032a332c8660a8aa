#!/usr/bin/env python3
"""usage: review_faults.py list | prepare|judge FAULT FOLDER

Each fault is the hazard of one design-review finding, put into a copy of the
RTL or into the testbench's L1. The testbench run that covers the finding
must fail on it with the named message, which shows that the run can see the
hazard.
"""

import os
import re
import sys

from reset_xcheck import MACRO_MODELS, ROOT, rtl_files

TESTBENCH = 'tb/keflavik_txd_tb.sv'
CELL_MODELS = 'tb/models/asap7_cells.v'

# name: (file, pattern, replacement, expected count, plusargs, message)
FAULTS = {
    # DR-15: an L1 that delivers the blocks it owed when the core reset began
    'l1_keeps_owed': (None, None, None, 0, '+test=reset_profile +l1_keeps_owed',
                      'taken with no miss request owed since the core reset'),
    # DR-19: the core's reset state is not held, so a short reset can fall
    # between two pclk edges and the profile is never sent again
    'reset_state_not_held': ('txd_counters.v', r'reset_state <= rst \| \(reset_hold != 5\'d0\);',
                             'reset_state <= rst;', 1, '+test=reset_profile',
                             'not accepted within'),
    # DR-20: LDR endpoints expanded as for FP16 whatever the request's format,
    # as a cache that kept the expansion of an FP16 fill would return them
    'endpoints_expanded_once': ('txd_lane.v',
                                r'format_e5 \? (stored_(?:low|high)) : \{stored_(?:low|high)\[15:8\], 8\'h80\}',
                                r'\1', 2, '+test=formats', 'formats requests.hex'),
    # DR-21: lookup applies the latest profile received instead of the value
    # that the marked request carries
    'mark_without_value': ('txd_intake.v', r'assign head_profile = head_entry\[169\];',
                           'assign head_profile = event_profile_value;', 1, '+test=reset_profile',
                           'texel pair of request'),
    # DR-22: requests accepted after a core reset before the profile arrives
    'ready_before_profile': ('txd_intake.v', r'wire ready_next = profile_known & \(queue_next <= 2\'d1\);',
                             "wire ready_next = queue_next <= 2'd1;", 1, '+test=reset_profile',
                             'texel pair of request'),
    # no port takes a transfer in reset: req_ready stays high through a core reset
    'request_port_open_in_reset': ('txd_intake.v', r'assign req_ready = ready;',
                                   'assign req_ready = ready | rst;', 1, '+test=reset_profile',
                                   "request was taken while the core is in reset"),
}


def faulty_copy(folder, fault):
    name, pattern, replacement, count = FAULTS[fault][:4]
    if name is None:
        return rtl_files()
    copy_dir = os.path.join(folder, 'rtl')
    os.makedirs(copy_dir, exist_ok=True)
    files = []
    changed = 0
    for path in rtl_files():
        with open(path) as source:
            text = source.read()
        if os.path.basename(path) == name:
            text, changed = re.subn(pattern, replacement, text)
        target = os.path.join(copy_dir, os.path.basename(path))
        with open(target, 'w') as out:
            out.write(text)
        files.append(target)
    if changed != count:
        raise SystemExit('{}: {} changes in {}, expected {}'.format(fault, changed, name, count))
    return files


def prepare(fault, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ('sim.log', 'exit'):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    design = faulty_copy(folder, fault)
    files = design + [os.path.join(ROOT, name) for name in [TESTBENCH, CELL_MODELS] + MACRO_MODELS]
    plusargs = FAULTS[fault][4].split() + ['+cases=' + os.path.join(ROOT, 'tests', 'cases')]
    with open(os.path.join(folder, 'files.f'), 'w') as out:
        out.write('\n'.join(files + plusargs) + '\n')


def judge(fault, folder):
    message = FAULTS[fault][5]
    try:
        with open(os.path.join(folder, 'sim.log')) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print('review_faults {}: FAIL, no simulation log ({})'.format(fault, error))
        return 1
    errors = [line for line in lines if ' ERROR ' in line]
    hits = [line for line in errors if message in line]
    if 'BENCH FAIL' in lines and hits:
        print('review_faults {}: pass, the run fails on the fault: {}'.format(fault, hits[0].strip()))
        return 0
    if 'BENCH PASS' in lines:
        print('review_faults {}: FAIL, the run passed with the fault in place'.format(fault))
    elif 'BENCH FAIL' in lines:
        print('review_faults {}: FAIL, the run failed without "{}"; first error: {}'.format(
            fault, message, errors[0].strip() if errors else 'none'))
    else:
        print('review_faults {}: FAIL, the run did not finish (see {}/sim.log)'.format(fault, folder))
    return 1


def main():
    if len(sys.argv) == 2 and sys.argv[1] == 'list':
        print(' '.join(FAULTS))
        return 0
    if len(sys.argv) != 4 or sys.argv[1] not in ('prepare', 'judge') or sys.argv[2] not in FAULTS:
        raise SystemExit(__doc__)
    step, fault, folder = sys.argv[1:]
    if step == 'prepare':
        prepare(fault, folder)
        return 0
    return judge(fault, folder)


if __name__ == '__main__':
    sys.exit(main())
