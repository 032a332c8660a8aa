#!/usr/bin/env python3
"""usage: plan.py NETLIST EDITS_TCL REPORT LIBERTY...

Works out the cell and net edits of the BYPASS change on a 1.0 netlist and
writes them as a Tcl list for the ECO stage. Every net that an edit taps is
found by its function, checked on random vectors, and every new register
copies the next-state logic of its PROFILE twin with the inputs swapped.
"""

import gzip
import random
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'L', 'H', 'CON', 'SN'}
WIDTH = 512
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as source:
            text = source.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            end = text.find('\n  cell ', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile('(' + expression + ') & MASK', text, 'eval')


# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


class Netlist:
    def __init__(self, path, liberty):
        with open(path) as source:
            text = source.read()
        header = text.index(');', text.index('module ')) + 2
        self.cells = {}
        self.buses = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text, header):
            master, name = match.group(1), match.group(2).lstrip('\\')
            if master in ('wire', 'input', 'output', 'assign', 'module', 'endmodule'):
                continue
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                value = pin.group(2).strip()
                if value.startswith('{'):
                    self.buses[(name, pin.group(1))] = [part.strip().lstrip('\\') for part in value[1:-1].split(',')]
                else:
                    pins[pin.group(1)] = value.lstrip('\\')
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if not net or net.startswith('{'):
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.liberty = liberty
        self.compiled = {}

    def is_logic(self, name):
        master = self.cells[name][0]
        pins = self.liberty.get(master)
        if pins is None or master.startswith(('SDF', 'DFF', 'ICG', 'DHL', 'DLL', 'TIE')):
            return False
        return all(direction != 'output' or function for direction, function in pins.values())

    def source(self, net):
        """The logic cell driving net, or None at a register, port, macro or tie."""
        driver = self.driver.get(net)
        if driver and self.is_logic(driver[0]):
            return driver
        return None

    def output(self, name, pin='QN'):
        return self.cells[name][1][pin]

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            driver = self.source(top)
            if driver is None:
                memo[top] = frozenset([top])
                stack.pop()
                continue
            inputs = [n for p, n in self.cells[driver[0]][1].items() if p not in OUTPUT_PINS]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top] = frozenset().union(*(memo[n] for n in inputs))
            stack.pop()
        return memo[net]

    def evaluate(self, net, values, memo):
        """values gives each leaf net a WIDTH-bit vector."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            driver = self.source(top)
            if driver is None:
                if top not in values:
                    raise KeyError('no value for leaf net ' + top)
                memo[top] = values[top]
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            pending = [n for n in inputs.values() if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_function(self.liberty[master][pin][1])
            memo[top] = eval(self.compiled[key], {'MASK': MASK}, {'v': {p: memo[n] for p, n in inputs.items()}})
            stack.pop()
        return memo[net]

    def forward(self, nets, depth):
        seen = set(nets)
        front = list(nets)
        for _ in range(depth):
            following = []
            for net in front:
                for name, _pin in self.loads.get(net, []):
                    if not self.is_logic(name):
                        continue
                    for pin, out in self.cells[name][1].items():
                        if pin in OUTPUT_PINS and out not in seen:
                            seen.add(out)
                            following.append(out)
            front = following
        return seen



# EDITS
class Edits:
    def __init__(self, netlist):
        self.netlist = netlist
        self.lines = []
        self.count = 0
        self.cells = 0
        self.nets = 0

    def net(self, hint):
        self.nets += 1
        name = 'eco_bypass_net_{}'.format(self.nets)
        self.lines.append('eco_net {%s}' % name)
        return name

    def cell(self, master, pins, name=None):
        self.cells += 1
        name = name or 'eco_bypass_{}'.format(self.cells)
        self.lines.append('eco_cell {%s} %s' % (name, master))
        for pin, net in pins.items():
            self.lines.append('eco_connect {%s} %s {%s}' % (name, pin, net))
        return name

    def move(self, instance, pin, net):
        self.lines.append('eco_disconnect {%s} %s' % (instance, pin))
        self.lines.append('eco_connect {%s} %s {%s}' % (instance, pin, net))

    def gate(self, master, inputs):
        output = self.net(master)
        pins = dict(inputs)
        pins['Y'] = output
        self.cell(master + '_ASAP7_75t_L', pins)
        return output


class Cloner:
    """Copies the logic between a register's D pin and the substituted nets."""

    def __init__(self, netlist, edits, substitute):
        self.netlist = netlist
        self.edits = edits
        self.substitute = substitute
        self.memo = {}
        self.support = {}
        self.copies = {}

    def depends(self, net):
        return bool(self.netlist.support(net, self.support) & self.substitute.keys())

    def clone(self, net):
        if net in self.substitute:
            return self.substitute[net]
        if net in self.copies:
            return self.copies[net]
        driver = self.netlist.source(net)
        if driver is None or not self.depends(net):
            return net
        name, pin = driver
        master, pins = self.netlist.cells[name]
        inputs = {p: self.clone(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        output = self.edits.net(name)
        inputs[pin] = output
        self.edits.cell(master, inputs)
        self.copies[net] = output
        return output


def lanes(value, count):
    return [(value >> lane) & 1 for lane in range(count)]


def biased(rng, ones):
    """A vector whose bits are 1 with probability 1 - 2**-ones (negative: 0)."""
    value = rng.getrandbits(WIDTH)
    for _ in range(abs(ones) - 1):
        value |= rng.getrandbits(WIDTH)
    return value if ones > 0 else ~value & MASK


def search(netlist, candidates, values, want, label):
    """The candidate nets equal to want, or to its inverse, smallest cone first."""
    memo = {}
    found = []
    for net in sorted(candidates, key=lambda n: (len(netlist.support(n, memo)), n)):
        if not netlist.support(net, memo) <= values.keys():
            continue
        got = netlist.evaluate(net, values, {})
        if got == want:
            found.append((net, True))
        elif got == ~want & MASK:
            found.append((net, False))
    if not found:
        raise SystemExit('{}: no net with that function'.format(label))
    return found


def bit(values, net, lane):
    return (values[net] >> lane) & 1


# SCAN CHAINS
def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            words = re.findall(r'\{[^}]*\}|\S+', line)
            if not words:
                continue
            members = [re.sub(r'\\([\[\]])', r'\1', word.strip('{}')) for word in words[4:]]
            chains.append([words[1], words[2], members])
    return chains


def write_chains(chains, path):
    with open(path, 'w') as out:
        for index, clock, members in chains:
            quoted = ' '.join('{' + re.sub(r'([\[\]])', r'\\\1', m) + '}' for m in members)
            out.write('chain {} {} {} {}\n'.format(index, clock, len(members), quoted))


# THE CHANGE
TWINS = [
    ('u_apb.bypass$_DFFE_PP_', 'u_apb.profile$_DFFE_PP_'),
    ('u_apb.bypass_value$_DFFE_PP_', 'u_apb.profile_value$_DFFE_PP_'),
    ('u_counters.bypass_value$_DFFE_PP_', 'u_counters.profile_value$_DFFE_PP_'),
    ('u_intake.mark_bypass$_DFFE_PP_', 'u_intake.mark_profile$_DFFE_PP_'),
    ('u_intake.entry[0][170]$_DFFE_PP_', 'u_intake.entry[0][169]$_DFFE_PP_'),
    ('u_intake.entry[1][170]$_DFFE_PP_', 'u_intake.entry[1][169]$_DFFE_PP_'),
    ('u_lookup.bypass$_DFFE_PP_', 'u_lookup.profile$_DFFE_PP_'),
]


def port_buffer(netlist, port):
    loads = netlist.loads.get(port, [])
    if len(loads) != 1 or not netlist.cells[loads[0][0]][0].startswith('BUF'):
        raise SystemExit('port {} has no single input buffer'.format(port))
    return netlist.output(loads[0][0], 'Y')


def main():
    netlist_path, edits_path, chains_in, chains_out, report_path = sys.argv[1:6]
    liberty = read_liberty(sys.argv[6:])
    netlist = Netlist(netlist_path, liberty)
    edits = Edits(netlist)
    report = []
    rng = random.Random(11)

    # NEW REGISTERS
    # Each copies its PROFILE twin: cell, clock net, scan enable and the
    # next-state logic, with the twin's registers and data bit swapped for
    # the BYPASS ones.
    substitute = {'apb_pwdata[0]': 'apb_pwdata[1]'}
    outputs = {}
    for name, twin in TWINS:
        if name in netlist.cells:
            raise SystemExit('{} is already in the netlist'.format(name))
        outputs[name] = edits.net(name)
        substitute[netlist.output(twin)] = outputs[name]
    cloner = Cloner(netlist, edits, substitute)
    chains = read_chains(chains_in)
    for name, twin in TWINS:
        master, pins = netlist.cells[twin]
        # The database keeps the brackets of a register's name escaped, as
        # the 1.0 registers have them, so that the timer reads one name.
        instance = name.replace('[', '\\[').replace(']', '\\]')
        data = cloner.clone(pins['D'])
        chain = next(c for c in chains if twin in c[2])
        members = chain[2]
        position = members.index(twin)
        if position + 1 == len(members):
            raise SystemExit('{} ends its chain'.format(twin))
        following = members[position + 1]
        scan_net = netlist.cells[following][1]['SI']
        edits.cell(master, {'CLK': pins['CLK'], 'SE': pins['SE'], 'D': data, 'SI': scan_net, 'QN': outputs[name]}, instance)
        edits.move(following, 'SI', outputs[name])
        members.insert(position + 1, name)
        report.append('register {} beside {}: clock net {}, chain {} ({}) after it'.format(
            name, twin, pins['CLK'], chain[0], chain[1]))
    report.append('logic copied from the twins: {} cells'.format(len(cloner.copies)))
    write_chains(chains, chains_out)

    # FORCED MISS
    # Under BYPASS a pass that is not a replay sees every bank entry as
    # invalid. The valid bit of each bank, or failing that its hit, is gated.
    bypass = outputs['u_lookup.bypass$_DFFE_PP_']
    replay_true = edits.gate('INVx1', {'A': netlist.output('u_lookup.second_replay$_DFFE_PP_')})
    force = edits.gate('NOR2x1', {'A': bypass, 'B': replay_true})
    force_low = edits.gate('INVx1', {'A': force})
    for bank in range(4):
        valid = [netlist.output('u_lookup.entry_valid[{}]$_DFFE_PP_'.format(bank * 64 + k)) for k in range(64)]
        address = [netlist.output('u_lookup.second_addr[{}]$_DFFE_PP_'.format(bank * 6 + j)) for j in range(6)]
        expect = [netlist.output('u_lookup.second_expect[{}]$_DFFE_PP_'.format(bank * 28 + j)) for j in range(28)]
        tag = list(reversed(netlist.buses[('u_bank{}.u_tag.u_macro'.format(bank), 'rd_out')]))
        values = {net: rng.getrandbits(WIDTH) for net in address + expect}
        for net in valid:
            values[net] = biased(rng, -2)
        match = rng.getrandbits(WIDTH)
        for j in range(28):
            values[tag[j]] = (~values[expect[j]] & match) | (rng.getrandbits(WIDTH) & ~match) & MASK
        want_valid = 0
        want_hit = 0
        for lane in range(WIDTH):
            entry = sum((1 - bit(values, address[j], lane)) << j for j in range(6))
            is_valid = 1 - bit(values, valid[entry], lane)
            equal = all(1 - bit(values, expect[j], lane) == bit(values, tag[j], lane) for j in range(28))
            want_valid |= is_valid << lane
            want_hit |= (is_valid & equal) << lane
        candidates = netlist.forward(address, 10)
        try:
            net, positive = search(netlist, candidates, values, want_valid, 'valid of bank {}'.format(bank))[0]
            what = 'valid'
        except SystemExit:
            net, positive = search(netlist, netlist.forward(expect, 10), values, want_hit, 'hit of bank {}'.format(bank))[0]
            what = 'hit'
        loads = list(netlist.loads[net])
        gated = edits.gate('AND2x2', {'A': net, 'B': force_low}) if positive else \
            edits.gate('OR2x2', {'A': net, 'B': force})
        for instance, pin in loads:
            edits.move(instance, pin, gated)
        report.append('bank {}: {} is net {} ({}), gated for {} loads'.format(
            bank, what, net, 'true' if positive else 'inverted', len(loads)))

    # CTRL READ
    # A CTRL read completing at once returns BYPASS in bit 1, where 1.0 drives 0.
    ports = ['apb_psel', 'apb_penable', 'apb_pwrite', 'test_mode', 'presetn'] + \
        ['apb_paddr[{}]'.format(i) for i in range(2, 12)]
    reset_flop = netlist.output('u_apb_reset.second$_DFF_P_')
    state = [netlist.output('u_apb.state[{}]$_DFFE_PP_'.format(i)) for i in range(2)]
    done = netlist.output('u_apb.done$_DFF_P_')
    values = {port: rng.getrandbits(WIDTH) for port in ports}
    values['test_mode'] = biased(rng, -2)
    values['presetn'] = biased(rng, 2)
    values[reset_flop] = biased(rng, 2)
    want_reset = 0
    for lane in range(WIDTH):
        if bit(values, 'test_mode', lane):
            want_reset |= (1 - bit(values, 'presetn', lane)) << lane
        else:
            want_reset |= (1 - bit(values, reset_flop, lane)) << lane
    # The reset reaches every APB register through a buffer tree, so the
    # read logic takes the copy with the fewest loads.
    found = search(netlist, netlist.forward([reset_flop], 4), values, want_reset, 'APB reset')
    reset, positive = min(found, key=lambda item: (len(netlist.loads.get(item[0], [])), item[0]))
    report.append('APB reset: net {} ({})'.format(reset, 'true' if positive else 'inverted'))
    buffered = {port: port_buffer(netlist, port) for port in ports if port.startswith('apb_')}
    address_high = [edits.gate('OR5x1', dict(zip('ABCDE', [buffered['apb_paddr[{}]'.format(i)] for i in bits])))
                    for bits in (range(2, 7), range(7, 12))]
    reset_low = reset if not positive else edits.gate('INVx1', {'A': reset})
    access = edits.gate('AND4x1', {'A': buffered['apb_psel'], 'B': buffered['apb_penable'], 'C': reset_low, 'D': done})
    blocked = edits.gate('OR4x1', {'A': address_high[0], 'B': address_high[1], 'C': buffered['apb_pwrite'],
                                   'D': outputs['u_apb.bypass$_DFFE_PP_']})
    open_read = edits.gate('INVx1', {'A': blocked})
    bypass_read = edits.gate('AND4x1', {'A': access, 'B': state[0], 'C': state[1], 'D': open_read})
    port_driver = netlist.driver['apb_prdata[1]']
    old = netlist.cells[port_driver[0]][1]['A']
    merged = edits.gate('OR2x2', {'A': old, 'B': bypass_read})
    edits.move(port_driver[0], 'A', merged)
    report.append('apb_prdata[1]: buffer {} now takes {} or the BYPASS read'.format(port_driver[0], old))

    report.append('{} cells and {} nets added'.format(edits.cells, edits.nets))
    with open(edits_path, 'w') as out:
        out.write('\n'.join(edits.lines) + '\n')
    with open(report_path, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
