#!/usr/bin/env python3
"""usage: reset_xcheck.py prepare|judge rtl|netlist|routed|broken-gate FOLDER [NETLIST]"""

import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = ['asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v']
PHYSICAL_CELLS = ['TAPCELL', 'FILLERxp5', 'FILLER', 'DECAPx1', 'DECAPx2', 'DECAPx4', 'DECAPx6',
                  'DECAPx10']
MACRO_MODELS = ['tb/models/fakeram7_64x256.v', 'tb/models/fakeram7_64x28.v']
MODES = ('rtl', 'netlist', 'routed', 'broken-gate')


# KIT CELL MODELS
def write_kit_models(path, suffixes=('L', 'SL')):
    """Writes every kit cell once under each Vt suffix, with each table once.

    The platform's models carry RVT names and repeat their tables in every
    file, so the copy renames the cells and keeps the first of each table.
    """
    stdcell = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                           'platforms', 'asap7', 'verilog', 'stdcell')
    block = re.compile(r'^(module|primitive)\s+(\w+).*?^end\1\b', re.S | re.M)
    tables = {}
    cells = {}
    for name in KIT_MODELS:
        with open(os.path.join(stdcell, name)) as source:
            text = source.read()
        for match in block.finditer(text):
            kind, ident = match.group(1), match.group(2)
            if kind == 'primitive':
                tables.setdefault(ident, match.group(0))
            elif ident.endswith('_ASAP7_75t_R'):
                cells.setdefault(ident[:-len('_ASAP7_75t_R')], match.group(0))
    if not cells or not tables:
        raise SystemExit('no cell models found in {}'.format(stdcell))
    with open(path, 'w') as out:
        out.write('`timescale 1ns/10ps\n\n')
        for text in tables.values():
            out.write(text + '\n\n')
        for suffix in suffixes:
            for base, text in cells.items():
                out.write(text.replace(base + '_ASAP7_75t_R', base + '_ASAP7_75t_' + suffix) + '\n\n')
            for base in PHYSICAL_CELLS:
                if base not in cells:
                    out.write('module {}_ASAP7_75t_{};\nendmodule\n\n'.format(base, suffix))
    return len(cells) * len(suffixes)


# SOURCES
def rtl_files():
    with open(os.path.join(ROOT, 'design.json')) as design:
        return [os.path.join(ROOT, name) for name in json.load(design)['files']]


def broken_gate_copy(folder):
    """The RTL with the output stage's root clock gate enabled by pending work alone."""
    copy_dir = os.path.join(folder, 'rtl')
    os.makedirs(copy_dir, exist_ok=True)
    files = []
    changed = 0
    for path in rtl_files():
        with open(path) as source:
            text = source.read()
        if os.path.basename(path) == 'txd_output.v':
            text, changed = re.subn(r'\.enable(\s*)\(busy \| rst\)', r'.enable\1(busy)', text)
        target = os.path.join(copy_dir, os.path.basename(path))
        with open(target, 'w') as out:
            out.write(text)
        files.append(target)
    if changed != 1:
        raise SystemExit('the clock gate enable of txd_output.v was not found')
    return files


def prepare(mode, folder, netlist):
    os.makedirs(folder, exist_ok=True)
    for name in ('sim.log', 'exit'):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    cells = os.path.join(folder, 'kit_cells.v')
    write_kit_models(cells)

    # Internal valid bits and gate counts are read in the RTL only.
    prelude = os.path.join(folder, 'prelude.sv')
    with open(prelude, 'w') as out:
        out.write('`timescale 1ns/1ps\n')
        if mode in ('rtl', 'broken-gate'):
            out.write('`define XCHECK_INTERNAL\n')

    if mode in ('netlist', 'routed'):
        if not os.path.exists(netlist):
            raise SystemExit('no netlist at {}'.format(netlist))
        design = [os.path.abspath(netlist)]
    elif mode == 'broken-gate':
        design = broken_gate_copy(folder)
    else:
        design = rtl_files()
    files = [prelude, os.path.join(ROOT, 'scripts/reset_xcheck.sv')] + design + \
        [os.path.join(ROOT, name) for name in MACRO_MODELS] + [cells]
    with open(os.path.join(folder, 'files.f'), 'w') as out:
        out.write('\n'.join(files) + '\n')


def judge(mode, folder):
    try:
        with open(os.path.join(folder, 'exit')) as status:
            exit_code = int(status.read().strip())
        with open(os.path.join(folder, 'sim.log')) as log:
            lines = log.read().splitlines()
    except (OSError, ValueError) as error:
        print('reset_xcheck {}: FAIL, no simulation result ({})'.format(mode, error))
        return 1
    for line in lines:
        if line.startswith('XCHECK'):
            print(line)
    passed = exit_code == 0 and 'XCHECK PASS' in lines
    findings = [line for line in lines if line.startswith(('XCHECK unknown', 'XCHECK gate'))]
    if mode == 'broken-gate':
        if not passed and findings and 'XCHECK FAIL' in lines:
            print('reset_xcheck broken-gate: pass, the check fails on the copy without the reset in the gate enable')
            return 0
        print('reset_xcheck broken-gate: FAIL, the check did not catch the broken gate')
        return 1
    if passed:
        print('reset_xcheck {}: pass'.format(mode))
        return 0
    print('reset_xcheck {}: FAIL, exit {} (see {}/sim.log)'.format(mode, exit_code, folder))
    return 1


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ('prepare', 'judge') or sys.argv[2] not in MODES:
        raise SystemExit(__doc__)
    step, mode, folder = sys.argv[1:4]
    if step == 'prepare':
        netlist = sys.argv[4] if len(sys.argv) > 4 else os.path.join(ROOT, 'build/flow/synth/keflavik_txd.v')
        prepare(mode, folder, netlist)
        return 0
    return judge(mode, folder)


if __name__ == '__main__':
    sys.exit(main())
