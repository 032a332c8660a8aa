#!/usr/bin/env python3

import collections
import os
import random
import sys

if __package__ in (None, ''):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import astc, blockgen
from model.cache import (Cache, OP_BYPASS_HDR, OP_BYPASS_LDR, OP_DRAIN, OP_INVALIDATE,
                         OP_PAUSE, OP_PROFILE_HDR, OP_PROFILE_LDR, OP_REQUEST, plan_passes)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         'tests', 'cases')



# BLOCK KINDS
def make_block(rng, footprint, kind):
    if kind == 'ldr':
        return blockgen.random_block(rng, footprint, False)
    if kind == 'hdr':
        modes = rng.choice([m for m in astc.HDR_MODES])
        partitions = rng.randint(1, 2 if modes in (11, 14, 15) else 3)
        for _ in range(50):
            try:
                return blockgen.random_block(rng, footprint, True, modes=[modes] * partitions)
            except ValueError:
                partitions = 1
        return blockgen.random_block(rng, footprint, True, modes=[2])
    if kind == 'mixed':
        return blockgen.random_block(rng, footprint, True)
    if kind == 'void_ldr':
        return blockgen.encode_void([rng.getrandbits(16) for _ in range(4)], False)
    if kind == 'void_hdr':
        return blockgen.encode_void([rng.getrandbits(15) & 0x7BFF for _ in range(4)], True)
    if kind == 'error':
        return blockgen.error_block(rng, footprint,
                                    rng.choice(blockgen.error_kinds_for(footprint)))
    raise ValueError(kind)


def pick_kind(rng, mix):
    total = sum(weight for _, weight in mix)
    draw = rng.uniform(0, total)
    for kind, weight in mix:
        draw -= weight
        if draw <= 0:
            return kind
    return mix[-1][0]


LDR_ONLY = [('ldr', 1.0)]
EVERY_KIND = [('ldr', 0.45), ('mixed', 0.15), ('hdr', 0.15), ('void_ldr', 0.08),
              ('void_hdr', 0.07), ('error', 0.10)]


def expect(condition, text):
    if not condition:
        raise AssertionError(text)


# CASE BUILDER
class Case:
    def __init__(self, name, seed, text):
        self.name = name
        self.seed = seed
        self.text = text
        self.rng = random.Random(seed)
        self.memory = {}
        self.footprints = {}
        self.cache = Cache(self.memory)
        self.ops = []
        self.kinds = collections.Counter()
        self.formats = collections.Counter()
        self.footprint_use = collections.Counter()
        self.notes = []
        self.unspecified = set()
        self.bypass_requests = 0

    def note(self, text):
        self.notes.append('Operation {}: {}.'.format(len(self.ops), text))

    def add_block(self, tag, block, footprint, kind):
        if tag in self.memory:
            if self.memory[tag] != block or self.footprints[tag] != footprint:
                raise ValueError('tag {:09x} given two blocks'.format(tag))
            return
        self.memory[tag] = block
        self.footprints[tag] = footprint
        self.kinds[kind] += 1

    def request(self, fmt, footprint, x0, x1, x1_next, y0, y1, y1_next, tags):
        for slot in [0] + ([1] if x1_next else []) + ([2] if y1_next else []) + \
                ([3] if x1_next and y1_next else []):
            if self.footprints[tags[slot]] != footprint & 15:
                raise ValueError('footprint differs for tag {:09x}'.format(tags[slot]))
        fields = [OP_REQUEST, fmt, footprint, x0, x1, x1_next, y0, y1, y1_next]
        self.ops.append((fields, list(tags)))
        self.formats[fmt] += 1
        self.footprint_use[footprint] += 1
        hits, misses, logged = self.cache.hits, self.cache.misses, len(self.cache.miss_log)
        values = self.cache.request(fmt, footprint & 15, x0, x1, x1_next, y0, y1, y1_next, tags)
        if self.cache.bypass:
            self.bypass_requests += 1
            passes, _ = plan_passes(tags, x1_next, y1_next)
            blocks = [tags[slot] for slots in passes for slot in slots]
            expect(self.cache.hits == hits and self.cache.misses == misses + len(blocks)
                   and self.cache.miss_log[logged:] == blocks,
                   'under BYPASS every distinct block of every pass misses')
        return values

    def request_unspecified(self, *fields):
        """A request with an offset outside the footprint, whose texels are not specified."""
        first = len(self.cache.pair_log)
        self.request(*fields)
        self.unspecified.update((first, first + 1))

    def invalidate(self):
        self.ops.append(([OP_INVALIDATE] + [0] * 8, [0] * 4))
        self.cache.invalidate()

    def profile(self, hdr, bypass=False):
        if bypass:
            op = OP_BYPASS_HDR if hdr else OP_BYPASS_LDR
        else:
            op = OP_PROFILE_HDR if hdr else OP_PROFILE_LDR
        self.ops.append(([op] + [0] * 8, [0] * 4))
        self.cache.set_profile(1 if hdr else 0, 1 if bypass else 0)

    def drain(self):
        self.ops.append(([OP_DRAIN] + [0] * 8, [0] * 4))

    def pause(self, cycles):
        self.ops.append(([OP_PAUSE] + [0] * 8, [cycles & 0xFFFF, 0, 0, 0]))

    def junk_tag(self):
        return self.rng.getrandbits(36)

    # OUTPUT
    def write(self):
        if not self.ops or self.ops[-1][0][0] != OP_DRAIN:
            self.drain()
        directory = os.path.join(CASES_DIR, self.name)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, 'requests.hex'), 'w') as out:
            for fields, tags in self.ops:
                word = 0
                for value in fields:
                    word = (word << 4) | (value & 0xF)
                for slot in (3, 2, 1, 0):
                    word = (word << 36) | (tags[slot] & ((1 << 36) - 1))
                out.write('{:045x}\n'.format(word))
        with open(os.path.join(directory, 'memory.hex'), 'w') as out:
            for tag in sorted(self.memory):
                out.write('{:09x}{:032x}\n'.format(tag, self.memory[tag]))
        with open(os.path.join(directory, 'misses.hex'), 'w') as out:
            for tag in self.cache.miss_log:
                out.write('{:09x}\n'.format(tag))
        with open(os.path.join(directory, 'texels.hex'), 'w') as out:
            for number, (last, data) in enumerate(self.cache.pair_log):
                flags = last | (2 if number in self.unspecified else 0)
                out.write('{:01x}{:032x}\n'.format(flags, data))
        with open(os.path.join(directory, 'counters.hex'), 'w') as out:
            for value in self.cache.counters():
                out.write('{:08x}\n'.format(value))
        with open(os.path.join(directory, 'info.txt'), 'w') as out:
            out.write(self.info())

    def info(self):
        ops = collections.Counter(fields[0] for fields, _ in self.ops)
        passes = collections.Counter(self.cache.pass_counts)
        counters = self.cache.counters()
        lines = [
            'Case {}, seed {}.'.format(self.name, self.seed),
            '',
            self.text.strip(),
            '',
            'Operations: {} ({} requests, {} invalidates, {} LDR profile, {} HDR profile, '
            '{} drains, {} pauses).'.format(len(self.ops), ops[OP_REQUEST], ops[OP_INVALIDATE],
                                           ops[OP_PROFILE_LDR], ops[OP_PROFILE_HDR],
                                           ops[OP_DRAIN], ops[OP_PAUSE]),
        ]
        if ops[OP_BYPASS_LDR] or ops[OP_BYPASS_HDR]:
            lines.append('CTRL writes with BYPASS set: {} LDR, {} HDR. Requests served under '
                         'BYPASS: {}.'.format(ops[OP_BYPASS_LDR], ops[OP_BYPASS_HDR],
                                              self.bypass_requests))
        lines += [
            'Block lookups: {} hits, {} misses; {} texel pairs.'.format(
                counters[1], counters[2], len(self.cache.pair_log)),
            'Requests by pass count: {}.'.format(
                ', '.join('{} with {}'.format(passes[n], n) for n in sorted(passes))),
            'Requests by format: {} UNORM8, {} FP16.'.format(self.formats[0], self.formats[1]),
            'Requests by footprint code: {}.'.format(
                ', '.join('{}: {}'.format(code, self.footprint_use[code])
                          for code in sorted(self.footprint_use))),
            'Blocks in memory by kind: {}.'.format(
                ', '.join('{} {}'.format(self.kinds[k], k) for k in sorted(self.kinds))),
        ]
        if self.unspecified:
            lines.append('Texel pairs marked unspecified (flag 2 in texels.hex): {}.'.format(
                len(self.unspecified)))
        if self.notes:
            lines += ['', 'Operations are counted from 0 in requests.hex.'] + self.notes
        lines.append('')
        return '\n'.join(lines)


# TEXTURES
class Texture:
    """A texture of width x height blocks, tags laid out by block coordinates."""

    def __init__(self, case, ident, footprint, width, height, mix=None, width_texels=None,
                 height_texels=None, origin=(0, 0)):
        self.case = case
        self.ident = ident
        self.footprint = footprint
        self.block_width, self.block_height = astc.footprint_size(footprint)
        self.width = width
        self.height = height
        self.width_texels = width_texels or width * self.block_width
        self.height_texels = height_texels or height * self.block_height
        self.mix = mix or LDR_ONLY
        self.origin = origin
        self.fixed = {}

    def tag(self, bx, by):
        bx += self.origin[0]
        by += self.origin[1]
        bank = ((by & 1) << 1) | (bx & 1)
        index = (((by >> 1) & 7) << 3) | ((bx >> 1) & 7)
        field = (self.ident << 12) | ((by >> 4) << 6) | (bx >> 4)
        return (field << 8) | (index << 2) | bank

    def block(self, bx, by):
        tag = self.tag(bx, by)
        if tag not in self.case.memory:
            if (bx, by) in self.fixed:
                block, kind = self.fixed[(bx, by)]
            else:
                kind = pick_kind(self.case.rng, self.mix)
                block = make_block(self.case.rng, self.footprint, kind)
            self.case.add_block(tag, block, self.footprint, kind)
        return tag

    def quad(self, u, v, fmt):
        u %= self.width_texels
        v %= self.height_texels
        u1 = (u + 1) % self.width_texels
        v1 = (v + 1) % self.height_texels
        bx0, x0 = divmod(u, self.block_width)
        bx1, x1 = divmod(u1, self.block_width)
        by0, y0 = divmod(v, self.block_height)
        by1, y1 = divmod(v1, self.block_height)
        x1_next = int(bx1 != bx0 or u1 < u)
        y1_next = int(by1 != by0 or v1 < v)
        tags = [self.case.junk_tag() for _ in range(4)]
        tags[0] = self.block(bx0, by0)
        if x1_next:
            tags[1] = self.block(bx1, by0)
        if y1_next:
            tags[2] = self.block(bx0, by1)
        if x1_next and y1_next:
            tags[3] = self.block(bx1, by1)
        code = self.footprint
        return self.case.request(fmt, code, x0, x1, x1_next, y0, y1, y1_next, tags)

    def corner(self, bx, by):
        """Texel coordinates of a quad that straddles four blocks at (bx, by)."""
        return (bx + 1) * self.block_width - 1, (by + 1) * self.block_height - 1


# CASES
def case_workload():
    case = Case('workload', 101, """
Warm-up misses over two textures (4x4 blocks and 8x8 blocks, 64 blocks each, in
disjoint cache entries) with one-, two- and four-block quads, then a drain. One
isolated one-block hit followed by a drain, for the hit latency. Then 240 hit
quads, one-, two- and four-block, every one a single pass, to be sent back to
back with tex_ready high for the throughput window, and a drain. Then 80 quads
over a third texture (6x6 blocks) with misses, for back-pressure, a drain and
an idle pause of 2000 cycles. Last come 48 hit quads of the same kinds as the
throughput window, to be sent two to five clocks apart, and a drain.
""")
    rng = case.rng
    small = Texture(case, 1, 0, 8, 8)
    large = Texture(case, 2, 7, 8, 8, origin=(8, 0))
    fresh = Texture(case, 3, 4, 8, 8, origin=(0, 8), mix=[('ldr', 0.7), ('void_ldr', 0.1),
                                                          ('mixed', 0.2)])

    # warm-up
    for by in range(0, 8, 2):
        for bx in range(0, 8, 2):
            u, v = small.corner(bx, by)
            small.quad(u, v, rng.getrandbits(1))
    for by in range(8):
        for bx in range(0, 8, 2):
            u = (bx + 1) * large.block_width - 1
            v = by * large.block_height + rng.randrange(large.block_height - 1)
            large.quad(u, v, rng.getrandbits(1))
    case.drain()

    # isolated hit
    misses = case.cache.misses
    case.note('the isolated hit request')
    small.quad(1, 1, 0)
    case.drain()
    expect(case.cache.misses == misses, 'the isolated request must hit')

    # four-, two- and one-block hit quads, each one pass
    def hit_quads(count):
        first = len(case.cache.pass_counts)
        before = case.cache.misses
        for index in range(count):
            texture = small if index % 3 else large
            kind = index % 4
            bx = rng.randrange(7)
            by = rng.randrange(7)
            if kind == 0:
                u, v = texture.corner(bx, by)
            elif kind == 1:
                u = (bx + 1) * texture.block_width - 1
                v = by * texture.block_height + rng.randrange(texture.block_height - 1)
            elif kind == 2:
                u = bx * texture.block_width + rng.randrange(texture.block_width - 1)
                v = (by + 1) * texture.block_height - 1
            else:
                u = bx * texture.block_width + rng.randrange(texture.block_width - 1)
                v = by * texture.block_height + rng.randrange(texture.block_height - 1)
            texture.quad(u, v, rng.getrandbits(1))
        case.drain()
        expect(case.cache.misses == before, 'hit quads must only hit')
        expect(set(case.cache.pass_counts[first:]) == {1}, 'hit quads take one pass')

    # throughput window
    case.note('first of the 240 hit quads of the throughput window')
    hit_quads(240)

    # misses with back-pressure
    case.note('first of the 80 quads with misses')
    for _ in range(80):
        u = rng.randrange(fresh.width_texels - 1)
        v = rng.randrange(fresh.height_texels - 1)
        fresh.quad(u, v, rng.getrandbits(1))
    case.drain()
    case.note('the idle pause of 2000 cycles')
    case.pause(2000)
    case.drain()

    # spaced hits, for the latency behind an earlier quad
    case.note('first of the 48 spaced hit quads')
    hit_quads(48)
    return case


def case_random(name, seed, extra_code):
    case = Case(name, seed, """
Random mix of about 300 operations: requests over fifteen small textures (one
per footprint code, code {} included, which decodes as 12x12), with wrap seams,
hits and misses, both formats, invalidates, profile changes, drains and pauses.
Blocks are LDR and HDR normal blocks, LDR and HDR void-extent blocks and error
blocks. Untouched slots carry random tags.
""".format(extra_code))
    rng = case.rng
    textures = []
    for code in list(range(14)) + [extra_code]:
        size = astc.footprint_size(code)
        width = rng.randint(1, 3)
        height = rng.randint(1, 2)
        wrap_width = None
        if rng.random() < 0.3:
            wrap_width = width * size[0] - rng.randrange(size[0])
        textures.append(Texture(case, 16 + code, code, width, height, mix=EVERY_KIND,
                                width_texels=wrap_width,
                                origin=(rng.randrange(16), rng.randrange(16))))
    hot = rng.sample(textures, 4)
    for _ in range(300):
        draw = rng.random()
        if draw < 0.025:
            case.invalidate()
        elif draw < 0.055:
            case.profile(rng.random() < 0.6)
        elif draw < 0.075:
            case.drain()
        elif draw < 0.095:
            case.pause(rng.randint(1, 40))
        else:
            texture = rng.choice(hot) if rng.random() < 0.75 else rng.choice(textures)
            u = rng.randrange(texture.width_texels)
            v = rng.randrange(texture.height_texels)
            texture.quad(u, v, rng.getrandbits(1))
    case.drain()
    return case


def case_seams():
    case = Case('seams', 303, """
Wrap seams and small mip levels, each requested as a miss and then again as a
hit. A quad at the seam of a 17-block-wide repeating texture (4x4 blocks), whose
two slots lie in one bank at one index with different tags, and the same quad
straddling rows. The corner of a 25x25-block texture, whose four slots all lie
in bank 0 with distinct tags. The wrap seam of a 1024-texel-wide texture in 6x6
blocks, where the last block column holds four texels. A 2x2 mip level inside
one 4x4 block, with x1_next = y1_next = 0, and the same level at its wrap,
where the next slot carries the same tag as slot 0.
""")
    repeat = Texture(case, 40, 0, 17, 2, width_texels=17 * 4)
    corner = Texture(case, 41, 2, 25, 25)
    wide = Texture(case, 42, 4, 171, 2, width_texels=1024)
    mip = Texture(case, 43, 0, 1, 1, width_texels=2, height_texels=2)
    single = Texture(case, 44, 6, 1, 1)
    quads = [
        (repeat, 17 * 4 - 1, 1),
        (repeat, 17 * 4 - 1, 3),
        (corner, 25 * 5 - 1, 25 * 5 - 1),
        (wide, 1023, 2),
        (wide, 1023, 5),
        (mip, 0, 0),
        (mip, 1, 1),
        (single, 7, 2),
    ]
    passes = [2, 2, 4, 2, 2, 1, 1, 1]
    for (texture, u, v), count in zip(quads, passes):
        for fmt in (0, 1):
            texture.quad(u, v, fmt)
            texture.quad(u, v, fmt)
            case.drain()
            expect(case.cache.pass_counts[-1] == count, 'seam pass count')
        case.invalidate()
    for texture, u, v in quads:
        texture.quad(u, v, 1)
    for texture, u, v in quads:
        texture.quad(u, v, 0)
    case.drain()
    return case


def dr9_blocks(rng):
    """Blocks with the widest configuration words the format allows."""
    blocks = []
    blocks.append(('four-partition dual-plane (an error block)',
                   blockgen.error_block(rng, 13, 'dual_four')))
    fields = blockgen.random_fields(rng, 13, True, partitions=3, dual=1, modes=[7, 7, 7])
    fields['seed'] = (fields['seed'] & ~3) | 3
    fields['ccs'] = 3
    blocks.append(('three-partition dual-plane HDR, CCS 3, seed bits 11',
                   blockgen.encode_fields(fields)))
    fields = blockgen.random_fields(rng, 13, True, partitions=4, dual=0, modes=[7, 7, 7, 7])
    fields['seed'] = (fields['seed'] & ~3) | 3
    blocks.append(('four-partition HDR, every HDR flag set', blockgen.encode_fields(fields)))
    best = None
    for _ in range(400):
        fields = blockgen.random_fields(rng, 13, True, partitions=2, dual=1, modes=[15, 15])
        if best is None or fields['width'] * fields['height'] > best['width'] * best['height']:
            best = fields
    best['ccs'] = 3
    blocks.append(('two-partition dual-plane HDR alpha, largest grid found',
                   blockgen.encode_fields(best)))
    for _ in range(4000):
        fields = blockgen.random_fields(rng, 13, True, partitions=1)
        if fields['width'] == 12 and fields['height'] >= 5:
            blocks.append(('grid 12 wide', blockgen.encode_fields(fields)))
            break
    else:
        raise ValueError('no grid 12 wide found')
    return blocks


def scale_block(rng, footprint, mode_value):
    """A one-partition block in HDR endpoint mode 7 whose values give mode_value.

    The red, green and blue endpoints are all distinct, so a wrong major
    component or a wrong shift shows in the texels.
    """
    for _ in range(4000):
        fields = blockgen.random_fields(rng, footprint, True, modes=[7])
        weight_bits = astc.ise_bit_count(
            fields['width'] * fields['height'] * (fields['dual'] + 1), fields['weight_quant'])
        quant = blockgen.colour_quant_for([7], weight_bits, fields['dual'])
        table = astc.COLOUR_UNQUANT[quant]
        wanted = [lambda value: value >> 6 == mode_value & 3,
                  lambda value: value >> 7 == (mode_value >> 2) & 1,
                  lambda value: value >> 7 == mode_value >> 3,
                  lambda value: True]
        raw = []
        for accept in wanted:
            choices = [code for code in range(len(table)) if accept(table[code])]
            raw.append(rng.choice(choices))
        fields['colour_raw'] = raw
        block = blockgen.encode_fields(fields)
        record = astc.decode_record(block, footprint, True)
        endpoints = [[(record >> (16 * ((endpoint * 4) + channel))) & 0xFFFF for channel in range(3)]
                     for endpoint in range(2)]
        if all(len(set(colour)) == 3 for colour in endpoints):
            return block
    raise ValueError('no mode 7 block found for mode value {}'.format(mode_value))


def case_special():
    case = Case('special', 404, """
Configuration words and special blocks, each block alone in a 1x1-block texture
and requested in both formats. The widest configuration words, each requested
at six quads per format (a four-partition dual-plane block, which the format
makes an error block, a three-partition dual-plane HDR block with CCS 3 and
seed bits 11, a four-partition block with every HDR flag set, a dual-plane
HDR-alpha block and a block with a weight grid 12 wide),
error blocks of every kind (reserved block modes, grids bigger than the
footprint, weight bits outside 24 to 96, more than 64 weights, dual plane with
four partitions, more than 18 colour values, too few colour bits, bad
void-extent coordinates), LDR and HDR void-extent blocks, and HDR blocks. All
are requested under the LDR profile, then again after a change to HDR. Last,
under the HDR profile, one block in HDR endpoint mode 7 (base and scale) for
each of the 16 mode values that select its major component and bit layout,
with distinct red, green and blue endpoints, each requested at two FP16 quads
and one UNORM8 quad. Then, back under the LDR profile, blocks whose partitions
mix HDR and LDR endpoint modes: the three-partition block of modes 7, 7 and 0
whose texel (0, 0) lies in its LDR partition, and 12 random blocks of two to
four partitions. Each is read in both formats at a quad that lies in LDR
partitions only, which decodes as normal, and at a quad that touches an HDR
partition, whose texels there give the error colour.
""")
    rng = case.rng
    entries = []
    for text, block in dr9_blocks(rng):
        entries.append((13, block))
    wide_words = len(entries)
    for footprint in (0, 4, 9, 12):
        for kind in blockgen.error_kinds_for(footprint):
            entries.append((footprint, blockgen.error_block(rng, footprint, kind)))
    for footprint in (0, 7):
        entries.append((footprint, make_block(rng, footprint, 'void_ldr')))
        entries.append((footprint, make_block(rng, footprint, 'void_hdr')))
    entries.append((2, blockgen.encode_void([0xFFFF, 0x0000, 0x8000, 0x7FFF], False)))
    entries.append((2, blockgen.encode_void([0x3C00, 0x7BFF, 0x0001, 0x0400], True)))
    for mode in astc.HDR_MODES:
        footprint = rng.randrange(14)
        entries.append((footprint, blockgen.random_block(rng, footprint, True, modes=[mode])))
    entries.append((5, blockgen.random_block(rng, 5, True, modes=[8, 11])))

    textures = []
    for number, (footprint, block) in enumerate(entries):
        texture = Texture(case, 64 + number, footprint, 1, 1, origin=(number % 16, number // 16))
        texture.fixed[(0, 0)] = (block, 'special')
        textures.append(texture)
    for hdr in (False, True):
        if hdr:
            case.profile(True)
        for number, texture in enumerate(textures):
            for fmt in (0, 1):
                for _ in range(6 if number < wide_words else 1):
                    u = rng.randrange(texture.block_width - 1)
                    v = rng.randrange(texture.block_height - 1)
                    texture.quad(u, v, fmt)
        case.drain()
    case.profile(False)
    for texture in textures[:4]:
        texture.quad(0, 0, 1)
    case.drain()

    # base and scale endpoints, every mode value
    case.profile(True)
    for mode_value in range(16):
        footprint = rng.randrange(14)
        texture = Texture(case, 160 + mode_value, footprint, 1, 1, origin=(mode_value, 4))
        texture.fixed[(0, 0)] = (scale_block(rng, footprint, mode_value), 'base and scale')
        for fmt in (1, 1, 0):
            texture.quad(rng.randrange(texture.block_width - 1),
                         rng.randrange(texture.block_height - 1), fmt)
    case.drain()

    # HDR and LDR partitions in one block under LDR
    case.profile(False)
    blocks = [(0, MIXED_PARTITIONS_BLOCK)]
    while len(blocks) < 13:
        footprint = rng.randrange(14)
        count = rng.randint(2, 4)
        modes = [rng.randrange(16) for _ in range(count)]
        if len({mode in astc.HDR_MODES for mode in modes}) < 2:
            continue
        try:
            block = blockgen.random_block(rng, footprint, True, partitions=count, modes=modes)
        except ValueError:
            continue
        if len(set(partition_kinds(block, footprint).values())) == 2:
            blocks.append((footprint, block))
    for number, (footprint, block) in enumerate(blocks):
        texture = Texture(case, 176 + number, footprint, 1, 1, origin=(number, 5))
        texture.fixed[(0, 0)] = (block, 'mixed partitions')
        kinds = partition_kinds(block, footprint)
        for hdr in (False, True):
            u, v = rng.choice([position for position, kind in kinds.items() if kind == hdr])
            for fmt in (1, 0):
                texture.quad(u, v, fmt)
    case.drain()
    return case


# The mixed-partition case of the ASTC specification, section Illegal Encodings:
# endpoint modes 7, 7 and 0 in a 4x4 block, whose texel (0, 0) lies in the LDR
# partition 2 and decodes under LDR to (R, G, B, A) 3169, 30C7, 3169, 3C00.
MIXED_PARTITIONS_BLOCK = 0x16c642d99e07bcee921a16aa9693b74d


def partition_kinds(block, footprint):
    """For each quad position inside the footprint, whether it touches an HDR
    partition (True) or only LDR ones (False)."""
    fields = astc.parse_block(block, footprint, True)
    width, height = astc.footprint_size(footprint)
    hdr = [[fields['modes'][astc.select_partition(fields['seed'], x, y, fields['partitions'],
                                                  width * height)] in astc.HDR_MODES
            for x in range(width)] for y in range(height)]
    return {(u, v): any(hdr[y][x] for x in (u, u + 1) for y in (v, v + 1))
            for u in range(width - 1) for v in range(height - 1)}


def case_dr7():
    case = Case('dr7', 505, """
Events while a miss is pending. Request A misses on block X, an invalidate
follows while the testbench holds back the L1 answer, and a request to X must
miss again. Request B misses on an HDR block Y under the LDR profile (decoded as
the error colour), a change to the HDR profile follows while the answer is held
back, and a request to Y must miss again and decode normally. The same is then
done with a profile change to the value already in force.
""")
    rng = case.rng
    plain = Texture(case, 80, 4, 2, 2)
    hdr = Texture(case, 81, 0, 2, 2, mix=[('hdr', 1.0)], origin=(4, 0))
    def missed_again(quad):
        misses = case.cache.misses
        quad()
        expect(case.cache.misses > misses, 'a request after an event must miss')

    plain.quad(2, 2, 0)
    case.invalidate()
    missed_again(lambda: plain.quad(2, 2, 0))
    hdr.quad(1, 1, 1)
    case.profile(True)
    missed_again(lambda: hdr.quad(1, 1, 1))
    hdr.quad(1, 1, 0)
    plain.quad(5, 5, 1)
    case.profile(True)
    missed_again(lambda: plain.quad(5, 5, 1))
    plain.quad(9, 9, 0)
    case.profile(False)
    missed_again(lambda: plain.quad(9, 9, 0))
    hdr.quad(5, 5, 1)
    case.drain()
    for index in range(6):
        plain.quad(rng.randrange(12), rng.randrange(12), index & 1)
    case.invalidate()
    hdr.quad(6, 6, 1)
    case.drain()
    return case


def case_reset_a():
    case = Case('reset_a', 606, """
Traffic that a reset interrupts: 120 LDR requests with misses, hits and seams
under the LDR profile, ending with a drain. The testbench checks what completed
before the reset as a prefix of the expected files.
""")
    rng = case.rng
    textures = [Texture(case, 96, 0, 6, 4, width_texels=22),
                Texture(case, 97, 7, 4, 4, origin=(8, 8))]
    for _ in range(120):
        texture = rng.choice(textures)
        texture.quad(rng.randrange(texture.width_texels), rng.randrange(texture.height_texels),
                     rng.getrandbits(1))
    case.drain()
    return case


def case_reset_b():
    case = Case('reset_b', 707, """
Traffic after a reset, from an empty cache. The first 30 requests use LDR
blocks only, which decode the same under either profile, so they hold whether
the reset left the LDR or the HDR profile. A change to HDR then follows, with
HDR and mixed blocks, an invalidate, and a change back to LDR. The counters in
counters.hex are this case's own. After an APB reset alone the core keeps its
counters, so they then read these values plus those of the traffic before the
reset.
""")
    rng = case.rng
    plain = Texture(case, 112, 2, 5, 4)
    mixed = Texture(case, 113, 1, 4, 4, mix=EVERY_KIND, origin=(6, 6))
    for _ in range(30):
        plain.quad(rng.randrange(plain.width_texels), rng.randrange(plain.height_texels),
                   rng.getrandbits(1))
    case.profile(True)
    for index in range(60):
        if index == 30:
            case.invalidate()
        texture = mixed if index % 3 else plain
        texture.quad(rng.randrange(texture.width_texels), rng.randrange(texture.height_texels),
                     rng.getrandbits(1))
    case.profile(False)
    for _ in range(20):
        mixed.quad(rng.randrange(mixed.width_texels), rng.randrange(mixed.height_texels),
                   rng.getrandbits(1))
    case.drain()
    return case


def layout_block(rng, footprint, accept):
    for _ in range(4000):
        fields = blockgen.random_fields(rng, footprint, rng.random() < 0.5)
        if accept(fields['width'], fields['height']):
            return blockgen.encode_fields(fields)
    raise ValueError('no block of the wanted layout for footprint {}'.format(footprint))


def case_unusual():
    case = Case('unusual', 808, """
Requests that textures laid out by block coordinates never make. Blocks whose
weight grids use the rarest block-mode layouts (2 to 5 by 12 in 12x12 blocks,
6 by 10 in 10x10 blocks and 10 by 6 in 10x6 blocks), each requested in both
formats under both profiles. Error blocks whose weights and configuration
leave fewer than zero bits for colour values, one for each even count of
colour values from 4 to 18, and valid blocks with 14 to 18 colour values,
each requested in both formats. Four-block quads whose tags repeat in every
pattern of slots (slot 2 equal to slot 1 but not slot 0, slot 3 equal to slot 1
or slot 2, slots 0 and 2 equal with slots 1 and 3 equal), first as misses and
then as hits. Requests with offsets outside the footprint, whose texel values
the interface leaves open: they are marked as unspecified in texels.hex, so the
testbench checks only their order, tex_last, misses and counters, and the
requests around them in full.
""")
    rng = case.rng

    # rare weight grid layouts
    rare = [(13, lambda w, h: h == 12 and w <= 5), (13, lambda w, h: h == 12 and w <= 5),
            (11, lambda w, h: (w, h) == (6, 10)), (9, lambda w, h: (w, h) == (10, 6))]
    textures = []
    for number, (footprint, accept) in enumerate(rare):
        texture = Texture(case, 120 + number, footprint, 1, 1, origin=(number, 0))
        texture.fixed[(0, 0)] = (layout_block(rng, footprint, accept), 'layout')
        textures.append(texture)
    for hdr in (False, True):
        if hdr:
            case.profile(True)
        for texture in textures:
            for fmt in (0, 1):
                for _ in range(3):
                    texture.quad(rng.randrange(texture.block_width - 1),
                                 rng.randrange(texture.block_height - 1), fmt)
        case.drain()
    case.profile(False)

    # error blocks whose weights and configuration leave fewer than zero colour
    # bits, one for each even count of colour values that allows it
    crowded = []
    mode_sets = [[0, 1], [0, 4], [0, 1, 0], [0, 4, 0], [0, 4, 4], [4, 4, 8], [4, 8, 8],
                 [0, 0, 0, 4], [0, 0, 4, 4], [4, 4, 4, 8]]
    for modes in mode_sets:
        low, high, extra = blockgen.encode_modes(modes)
        choices = []
        for footprint in (9, 11, 13):
            for layout in blockgen.layouts_for(footprint):
                weight_bits = astc.ise_bit_count(layout[0] * layout[1] * (layout[2] + 1), layout[3])
                if (len(modes) < 4 or not layout[2]) and 99 - weight_bits - extra - 2 * layout[2] < 0:
                    choices.append((footprint, layout, weight_bits))
        footprint, layout, weight_bits = rng.choice(choices)
        block = rng.choice(blockgen.BLOCK_MODES[layout]) | ((len(modes) - 1) << 11)
        block |= rng.getrandbits(10) << 13 | low << 23
        block |= high << (128 - weight_bits - extra)
        if layout[2]:
            block |= rng.getrandbits(2) << (128 - weight_bits - extra - 2)
        block |= rng.getrandbits(weight_bits) << (128 - weight_bits)
        fields = astc.record_fields(astc.decode_record(block, footprint, True))
        expect(fields['error'], 'a block without room for colour bits must be an error block')
        crowded.append((footprint, block))
    # blocks with 15 to 18 colour values
    for modes in ([12, 12], [8, 8, 8], [4, 4, 4, 4], [12, 8]):
        footprint = rng.choice((4, 7, 10))
        fields = blockgen.random_fields(rng, footprint, True, modes=modes)
        crowded.append((footprint, blockgen.encode_fields(fields)))
    for number, (footprint, block) in enumerate(crowded):
        texture = Texture(case, 126 + number, footprint, 1, 1, origin=(number, 2))
        texture.fixed[(0, 0)] = (block, 'crowded')
        for fmt in (0, 1):
            texture.quad(rng.randrange(texture.block_width - 1),
                         rng.randrange(texture.block_height - 1), fmt)
    case.profile(True)
    case.drain()
    case.profile(False)

    # repeated tags within one quad
    def tag(field, index, bank):
        return (0x7C000 + field) << 8 | index << 2 | bank

    def block_for(tag_value, footprint):
        if tag_value not in case.memory:
            case.add_block(tag_value, make_block(rng, footprint, pick_kind(rng, EVERY_KIND)),
                           footprint, 'alias')
        return tag_value

    patterns = [(0, 1, 1, 2), (0, 1, 2, 1), (0, 1, 2, 2), (0, 1, 0, 1), (0, 0, 1, 1),
                (0, 1, 1, 0), (0, 1, 1, 1), (0, 0, 0, 1)]
    for number, pattern in enumerate(patterns):
        footprint = rng.randrange(14)
        width, height = astc.footprint_size(footprint)
        banks = [rng.randrange(4) for _ in range(3)]
        distinct = [block_for(tag(16 * number + k, rng.randrange(64), banks[k]), footprint)
                    for k in range(3)]
        tags = [distinct[k] for k in pattern]
        for fmt in (0, 1):
            case.request(fmt, footprint, rng.randrange(width), rng.randrange(width), 1,
                         rng.randrange(height), rng.randrange(height), 1, tags)
        case.drain()

    # offsets outside the footprint
    plain = Texture(case, 124, 0, 2, 2, mix=EVERY_KIND, origin=(0, 4))
    wide = Texture(case, 125, 4, 2, 2, mix=EVERY_KIND, origin=(4, 4))
    for texture in (plain, wide):
        for index in range(12):
            texture.quad(rng.randrange(texture.width_texels - 1),
                         rng.randrange(texture.height_texels - 1), rng.getrandbits(1))
            if index % 3 == 2:
                bx, by = rng.randrange(texture.width), rng.randrange(texture.height)
                tags = [texture.block(bx, by)] + [case.junk_tag() for _ in range(3)]
                case.request_unspecified(rng.getrandbits(1), texture.footprint,
                                         rng.randrange(texture.block_width, 16), rng.randrange(16), 0,
                                         rng.randrange(16), rng.randrange(texture.block_height, 16), 0,
                                         tags)
    # a full 64-weight grid read below its last row
    for number, dual in enumerate((0, 1)):
        texture = Texture(case, 140 + number, 13, 1, 1, origin=(number, 6))
        for _ in range(4000):
            fields = blockgen.random_fields(rng, 13, False, dual=dual)
            if fields['width'] * fields['height'] * (dual + 1) == 64:
                break
        else:
            raise ValueError('no full grid found')
        texture.fixed[(0, 0)] = (blockgen.encode_fields(fields), 'full grid')
        tags = [texture.block(0, 0)] + [case.junk_tag() for _ in range(3)]
        for fmt in (0, 1):
            case.request_unspecified(fmt, 13, rng.randrange(12), rng.randrange(16), 0,
                                     rng.randrange(12, 16), rng.randrange(12, 16), 0, tags)
    case.drain()
    return case


def case_formats():
    case = Case('formats', 909, """
Blocks read in both output formats, with the first read of each block, which
fills the cache, in one format and later hits in the other. The first block is
an LDR luminance block with endpoints 0 and 1 and every weight 32. Both formats
expand its endpoints to 0x0000 and 0x0101, so its red channel reads 0 as UNORM8
and 129/65536 as FP16, where endpoints expanded as {e, 0x80} would give 1 as
UNORM8. It is read as FP16 first, then as UNORM8 after an invalidate. Random
LDR and void-extent blocks follow under LDR, and HDR, mixed and void-extent
blocks under HDR, each quad read in one format and then again in the other.
Last, a block of two partitions in endpoint mode 9 is read at column 1, row 0
as UNORM8, FP16 and UNORM8 again. There the {e, 0x80} expansion puts red and
green one code off.
""")
    rng = case.rng

    # endpoints 0 and 1 at weight 32
    fields = {'width': 4, 'height': 4, 'dual': 0, 'weight_quant': 1, 'modes': [0],
              'seed': 0, 'ccs': 0, 'colour_raw': [0, 1], 'weight_raw': [1] * 16,
              'block_mode': None}
    block = blockgen.encode_fields(fields)
    unorm8 = astc.decode_texel(block, 0, False, 1, 1, 0)
    fp16 = astc.decode_texel(block, 0, False, 1, 1, 1)
    expect(unorm8 & 0xFF == 0, 'UNORM8 red of endpoints 0 and 1 at weight 32')
    expect(fp16 & 0xFFFF == astc.unorm16_to_fp16(129), 'FP16 red of endpoints 0 and 1 at weight 32')
    expect(((0x0180 * 32 + 0x0080 * 32 + 32) >> 6) >> 8 == 1,
           'endpoints expanded as {e, 0x80} would give 1 as UNORM8')
    rounding = Texture(case, 150, 0, 2, 1)
    rounding.fixed[(0, 0)] = (block, 'endpoints 0 and 1')
    rounding.fixed[(1, 0)] = (blockgen.encode_void([0x1280, 0x34FF, 0x0080, 0xFFFF], False),
                              'void extent')
    for order in ((1, 0, 1), (0, 1, 0)):
        for fmt in order:
            rounding.quad(1, 1, fmt)
            rounding.quad(3, 2, fmt)
        case.invalidate()
    case.drain()

    # random LDR blocks, fill in one format and hit in the other
    for footprint, ident in ((0, 151), (6, 152), (13, 153)):
        texture = Texture(case, ident, footprint, 4, 2, mix=[('ldr', 0.8), ('void_ldr', 0.2)],
                          origin=(0, 2 * (ident - 150)))
        for _ in range(12):
            u = rng.randrange(texture.width_texels)
            v = rng.randrange(texture.height_texels)
            fmt = rng.getrandbits(1)
            texture.quad(u, v, fmt)
            texture.quad(u, v, 1 - fmt)
        case.drain()

    # HDR profile: HDR channels give the error colour as UNORM8 only
    case.profile(True)
    for footprint, ident in ((2, 154), (10, 155)):
        texture = Texture(case, ident, footprint, 4, 2, mix=EVERY_KIND, origin=(0, 2 * (ident - 150)))
        for _ in range(12):
            u = rng.randrange(texture.width_texels)
            v = rng.randrange(texture.height_texels)
            fmt = rng.getrandbits(1)
            texture.quad(u, v, fmt)
            texture.quad(u, v, 1 - fmt)
            texture.quad(u, v, fmt)
        case.drain()
    case.profile(False)
    case.drain()

    # two partitions in endpoint mode 9, all four texels at column 1, row 0
    block = 0x171092a80a8762982025cddab26b2843
    expect(astc.decode_texel(block, 0, False, 1, 0, 0) == 0xFF5DE950,
           'UNORM8 texel (1, 0) of the mode 9 block')
    texture = Texture(case, 156, 0, 1, 1, origin=(0, 12))
    texture.fixed[(0, 0)] = (block, 'two partitions in mode 9')
    tags = [texture.block(0, 0)] + [case.junk_tag() for _ in range(3)]
    for fmt in (0, 1, 0):
        case.request(fmt, 0, 1, 1, 0, 0, 0, 0, tags)
    case.drain()
    return case


def case_bypass():
    case = Case('bypass', 1101, """
CTRL.BYPASS (release 1.1) under traffic. Quads over an LDR texture (4x4
blocks) and a texture of every block kind (8x5 blocks) miss and then hit with
BYPASS clear, and miss on every distinct block of every pass with BYPASS set,
however often they repeat. Under BYPASS the seam quad of a 17-block repeating
texture takes two passes and the corner of a 25x25-block texture four, each
pass asking for all of its blocks. BYPASS then meets an invalidate, with and
without a request between them, and CTRL writes follow each other with no
request between, so only the last value counts. BYPASS goes with both
profiles. A random stretch of 160 operations ends the case, with CTRL writes
that set or clear BYPASS, invalidates, drains and pauses among requests over
a small set of blocks, so that hits are common whenever BYPASS is clear.
Texels are those of the same requests with BYPASS clear.
""")
    rng = case.rng
    plain = Texture(case, 180, 0, 6, 4)
    mixed = Texture(case, 181, 5, 4, 4, mix=EVERY_KIND, origin=(8, 0))
    repeat = Texture(case, 182, 0, 17, 2, width_texels=17 * 4, origin=(0, 8))
    corner = Texture(case, 183, 2, 25, 25)

    def quads(texture, count):
        chosen = []
        for _ in range(count):
            chosen.append((texture, rng.randrange(texture.width_texels),
                           rng.randrange(texture.height_texels), rng.getrandbits(1)))
        return chosen

    def send(chosen):
        for texture, u, v, fmt in chosen:
            texture.quad(u, v, fmt)

    ldr_set = quads(plain, 12)
    every_set = quads(mixed, 10)
    seams = [(repeat, 17 * 4 - 1, 1, 0), (repeat, 17 * 4 - 1, 3, 1),
             (corner, 25 * 5 - 1, 25 * 5 - 1, 1)]

    # without BYPASS, misses then hits
    send(ldr_set)
    send(ldr_set)
    case.drain()
    expect(case.cache.misses < 2 * len(ldr_set) * 4, 'the LDR quads must hit the second time')

    # BYPASS set: the same quads and the multi-pass quads miss every time
    case.note('BYPASS set under LDR')
    case.profile(False, bypass=True)
    send(ldr_set)
    send(ldr_set)
    for quad in seams:
        send([quad, quad])
        expect(case.cache.pass_counts[-1] == (4 if quad[0] is corner else 2), 'seam passes')
    case.drain()

    # BYPASS meets an invalidate
    case.note('invalidate under BYPASS')
    case.invalidate()
    send(ldr_set[:4])
    case.note('BYPASS cleared')
    case.profile(False)
    send(ldr_set[:4])
    send(ldr_set[:4])
    case.note('BYPASS set under HDR and an invalidate, no request between')
    case.profile(True, bypass=True)
    case.invalidate()
    send(every_set)
    send(every_set)
    case.note('invalidate and BYPASS cleared under HDR, no request between')
    case.invalidate()
    case.profile(True)
    send(every_set)
    send(every_set)
    case.drain()

    # CTRL writes with no request between: the last value counts
    case.note('BYPASS set and cleared again, no request between')
    case.profile(False, bypass=True)
    case.profile(False)
    hits = case.cache.hits
    send(ldr_set[:6])
    send(ldr_set[:6])
    expect(case.cache.hits > hits, 'hits after BYPASS was cleared again')
    case.note('BYPASS cleared and set again, no request between')
    case.profile(False)
    case.profile(False, bypass=True)
    send(ldr_set[:6])
    send(ldr_set[:6])
    case.drain()

    # random stretch over few blocks
    case.note('first of the 160 random operations')
    hot = quads(plain, 8) + quads(mixed, 6) + seams
    for _ in range(160):
        draw = rng.random()
        if draw < 0.04:
            case.invalidate()
        elif draw < 0.12:
            case.profile(rng.random() < 0.5, bypass=rng.random() < 0.5)
        elif draw < 0.14:
            case.drain()
        elif draw < 0.16:
            case.pause(rng.randint(1, 40))
        else:
            send([rng.choice(hot)])
    case.profile(False)
    case.drain()
    return case


def case_bypass_pending():
    case = Case('bypass_pending', 1102, """
CTRL writes that set or clear BYPASS while a miss is pending, for an L1 that
answers slowly. A request R misses and its block is held back. A request
accepted behind R before the CTRL write arrives is served under the old
value: a cached block hits although BYPASS is set by then, or misses although
BYPASS has been cleared. The first request accepted after the write clears the
cache. Then a two-pass quad (slots 0 and 1 in bank 0 at different indices)
whose first pass misses: the write arrives while that pass waits, and the
second pass, over a cached block, still hits with BYPASS newly set, or still
misses with BYPASS newly cleared. The corner quad of four passes does the same
with three cached blocks. Last, invalidates meet BYPASS while a miss is
pending: an invalidate alone leaves BYPASS set, and an invalidate with a CTRL
write and no request between them clears the cache once.
""")
    rng = case.rng

    def block(field, index, bank, kind='ldr'):
        tag = ((0x7E000 + field) << 8) | (index << 2) | bank
        if tag not in case.memory:
            case.add_block(tag, make_block(rng, 0, kind), 0, kind)
        return tag

    def quad(first, second=None, fmt=None):
        tags = [first, case.junk_tag(), case.junk_tag(), case.junk_tag()]
        if second is not None:
            tags[1] = second
        if fmt is None:
            fmt = rng.getrandbits(1)
        case.request(fmt, 0, rng.randrange(4), rng.randrange(4), int(second is not None),
                     rng.randrange(4), rng.randrange(4), 0, tags)

    def outcome(action, hits, misses, text):
        before = case.cache.hits, case.cache.misses
        action()
        expect((case.cache.hits - before[0], case.cache.misses - before[1]) == (hits, misses), text)

    cached = block(1, 9, 1)
    held = [block(2 + n, 3, 0) for n in range(8)]
    partner = block(20, 17, 0)

    # a request queued behind a pending miss keeps the old value
    case.note('BYPASS set while a miss is pending, one request queued behind it')
    quad(cached)
    case.drain()
    outcome(lambda: quad(held[0]), 0, 1, 'the held request misses')
    outcome(lambda: quad(cached), 1, 0, 'the queued request hits under the old value')
    case.profile(False, bypass=True)
    outcome(lambda: quad(cached), 0, 1, 'the marked request misses')
    outcome(lambda: quad(cached), 0, 1, 'BYPASS is in force')
    case.drain()

    case.note('BYPASS cleared while a miss is pending, one request queued behind it')
    outcome(lambda: quad(held[1]), 0, 1, 'the held request misses')
    outcome(lambda: quad(cached), 0, 1, 'the queued request still misses under BYPASS')
    case.profile(False)
    outcome(lambda: quad(cached), 0, 1, 'the marked request misses after the clear')
    outcome(lambda: quad(cached), 1, 0, 'BYPASS is off')
    case.drain()

    # the change arrives between the passes of one quad
    case.note('BYPASS set while the first pass of a two-pass quad waits')
    quad(partner)
    case.drain()
    outcome(lambda: quad(held[2], partner), 1, 1, 'the second pass hits under the old value')
    expect(case.cache.pass_counts[-1] == 2, 'two passes')
    case.profile(False, bypass=True)
    outcome(lambda: quad(partner), 0, 1, 'BYPASS after the two-pass quad')
    case.drain()

    case.note('BYPASS cleared while the first pass of a two-pass quad waits')
    outcome(lambda: quad(held[3], partner), 0, 2, 'the second pass still misses under BYPASS')
    case.profile(False)
    outcome(lambda: quad(partner), 0, 1, 'the marked request misses')
    outcome(lambda: quad(partner), 1, 0, 'BYPASS is off after the two-pass quad')
    case.drain()

    # four passes, three of them over cached blocks
    case.note('BYPASS set while the first pass of the four-pass corner waits')
    corner = [held[4], block(30, 33, 0), block(31, 34, 0), block(32, 35, 0)]
    for tag in corner[1:]:
        quad(tag)
    case.drain()
    outcome(lambda: case.request(1, 0, 3, 0, 1, 3, 0, 1, corner), 3, 1,
            'the later passes of the corner hit under the old value')
    expect(case.cache.pass_counts[-1] == 4, 'four passes')
    case.profile(False, bypass=True)
    outcome(lambda: case.request(0, 0, 3, 0, 1, 3, 0, 1, corner), 0, 4, 'the corner under BYPASS')
    case.drain()

    # invalidates meet BYPASS
    case.note('invalidate alone while a miss is pending under BYPASS')
    outcome(lambda: quad(held[5]), 0, 1, 'the held request misses')
    case.invalidate()
    outcome(lambda: quad(cached), 0, 1, 'BYPASS kept over an invalidate')
    outcome(lambda: quad(cached), 0, 1, 'BYPASS kept over an invalidate, again')
    case.drain()

    case.note('invalidate and BYPASS cleared, no request between, a miss pending')
    outcome(lambda: quad(held[6]), 0, 1, 'the held request misses')
    case.invalidate()
    case.profile(False)
    outcome(lambda: quad(cached), 0, 1, 'the marked request misses')
    outcome(lambda: quad(cached), 1, 0, 'BYPASS is off after the invalidate')
    case.drain()

    case.note('BYPASS set under HDR and an invalidate, no request between, a miss pending')
    hdr = block(40, 12, 2, 'void_hdr')
    outcome(lambda: quad(held[7]), 0, 1, 'the held request misses')
    case.profile(True, bypass=True)
    case.invalidate()
    outcome(lambda: quad(hdr, fmt=1), 0, 1, 'HDR block under BYPASS')
    outcome(lambda: quad(hdr, fmt=1), 0, 1, 'HDR block under BYPASS, again')
    case.profile(False)
    case.drain()
    return case


def without_bypass(case):
    """The case's texels again from a fresh model with every BYPASS bit clear."""
    cache = Cache(case.memory)
    for fields, tags in case.ops:
        op = fields[0]
        if op == OP_REQUEST:
            cache.request(fields[1], fields[2] & 15, *fields[3:], tags)
        elif op == OP_INVALIDATE:
            cache.invalidate()
        elif op in (OP_PROFILE_LDR, OP_PROFILE_HDR):
            cache.set_profile(op - OP_PROFILE_LDR)
        elif op in (OP_BYPASS_LDR, OP_BYPASS_HDR):
            cache.set_profile(op - OP_BYPASS_LDR)
    expect(cache.pair_log == case.cache.pair_log,
           '{}: texels differ from those with BYPASS clear'.format(case.name))
    expect(cache.counters()[1] + cache.counters()[2] == case.cache.counters()[1]
           + case.cache.counters()[2], '{}: block lookups differ'.format(case.name))


def check_written(name):
    """Read a written case back and recompute its texels without the cache model.

    Every event clears the cache, so a block that a request reads was always
    decoded under the profile in force at that request.
    """
    directory = os.path.join(CASES_DIR, name)

    def words(file_name, digits):
        with open(os.path.join(directory, file_name)) as data:
            lines = data.read().split()
        for line in lines:
            expect(len(line) == digits, '{}: line of {} digits'.format(file_name, len(line)))
        return [int(line, 16) for line in lines]

    memory = {word >> 128: word & ((1 << 128) - 1) for word in words('memory.hex', 41)}
    pairs = words('texels.hex', 33)
    misses = words('misses.hex', 9)
    counters = words('counters.hex', 8)
    profile = 0
    position = 0
    requests = 0
    for word in words('requests.hex', 45):
        op = word >> 176
        fields = [(word >> (144 + 4 * i)) & 0xF for i in range(8, -1, -1)]
        if op in (OP_PROFILE_LDR, OP_PROFILE_HDR):
            profile = op - OP_PROFILE_LDR
        if op in (OP_BYPASS_LDR, OP_BYPASS_HDR):
            profile = op - OP_BYPASS_LDR
        if op != OP_REQUEST:
            continue
        requests += 1
        _, fmt, footprint, x0, x1, x1_next, y0, y1, y1_next = fields
        tags = [(word >> (36 * slot)) & ((1 << 36) - 1) for slot in range(4)]
        if pairs[position] >> 129 or pairs[position + 1] >> 129:
            expect(pairs[position] >> 128 == 2 and pairs[position + 1] >> 128 == 3,
                   '{}: pair {} marked unspecified alone'.format(name, position))
            position += 2
            continue
        values = []
        for texel in range(4):
            slot = (((texel >> 1) & y1_next) << 1) | (texel & 1 & x1_next)
            values.append(astc.decode_texel(memory[tags[slot]], footprint, profile,
                                            x1 if texel & 1 else x0,
                                            y1 if texel & 2 else y0, fmt))
        expect(pairs[position] == values[0] | (values[1] << 64), '{}: pair {}'.format(
            name, position))
        expect(pairs[position + 1] == (1 << 128) | values[2] | (values[3] << 64),
               '{}: pair {}'.format(name, position + 1))
        position += 2
    expect(position == len(pairs), '{}: pair count'.format(name))
    expect(counters[0] == requests and counters[2] == len(misses)
           and counters[3] == 4 * requests, '{}: counters'.format(name))
    expect(all(tag in memory for tag in misses), '{}: miss without a block'.format(name))


def main():
    builders = [case_workload, lambda: case_random('random1', 201, 14),
                lambda: case_random('random2', 202, 15), case_seams, case_special, case_dr7,
                case_reset_a, case_reset_b, case_unusual, case_formats, case_bypass,
                case_bypass_pending]
    for build in builders:
        case = build()
        without_bypass(case)
        case.write()
        check_written(case.name)
        counters = case.cache.counters()
        print('{:8s} {:4d} operations {:4d} requests {:4d} misses {:4d} pairs'.format(
            case.name, len(case.ops), counters[0], counters[2], len(case.cache.pair_log)))


if __name__ == '__main__':
    main()
