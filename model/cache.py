#!/usr/bin/env python3

from model import astc

OP_REQUEST = 0
OP_INVALIDATE = 1
OP_PROFILE_LDR = 2
OP_PROFILE_HDR = 3
OP_DRAIN = 4
OP_PAUSE = 5
OP_BYPASS_LDR = 6
OP_BYPASS_HDR = 7

BANKS = 4
ENTRIES = 64
MASK32 = 0xFFFFFFFF


def split_tag(tag):
    """Block tag {tag[27:0], index[5:0], bank[1:0]} as (bank, index, tag field)."""
    return tag & 3, (tag >> 2) & 0x3F, tag >> 8


def touched_slots(x1_next, y1_next):
    slots = [0]
    if x1_next:
        slots.append(1)
    if y1_next:
        slots.append(2)
    if x1_next and y1_next:
        slots.append(3)
    return slots


def texel_slot(texel, x1_next, y1_next):
    return (((texel >> 1) & y1_next) << 1) | (texel & 1 & x1_next)


def plan_passes(tags, x1_next, y1_next):
    """Distinct blocks of a request grouped into passes.

    Returns (passes, owner) where passes is a list of slot lists and owner maps
    every touched slot to the lowest slot with the same tag.
    """
    owner = {}
    distinct = []
    for slot in touched_slots(x1_next, y1_next):
        same = [s for s in distinct if tags[s] == tags[slot]]
        if same:
            owner[slot] = same[0]
        else:
            owner[slot] = slot
            distinct.append(slot)
    passes = []
    for position, slot in enumerate(distinct):
        bank = tags[slot] & 3
        number = sum(1 for s in distinct[:position] if tags[s] & 3 == bank)
        while len(passes) <= number:
            passes.append([])
        passes[number].append(slot)
    return passes, owner


class Cache:
    def __init__(self, memory):
        self.memory = memory
        self.valid = [[False] * ENTRIES for _ in range(BANKS)]
        self.tags = [[0] * ENTRIES for _ in range(BANKS)]
        self.records = [[0] * ENTRIES for _ in range(BANKS)]
        self.profile = 0
        self.bypass = 0
        self.pending_clear = False
        self.pending_profile = None
        self.pending_bypass = None
        self.requests = 0
        self.hits = 0
        self.misses = 0
        self.texels = 0
        self.miss_log = []
        self.pair_log = []
        self.pass_counts = []

    # EVENTS
    def invalidate(self):
        self.pending_clear = True

    def set_profile(self, value, bypass=0):
        """A CTRL write: PROFILE and BYPASS travel together."""
        self.pending_clear = True
        self.pending_profile = value
        self.pending_bypass = bypass

    def _apply_events(self):
        if self.pending_clear:
            for bank in range(BANKS):
                self.valid[bank] = [False] * ENTRIES
        if self.pending_profile is not None:
            self.profile = self.pending_profile
            self.bypass = self.pending_bypass
        self.pending_clear = False
        self.pending_profile = None
        self.pending_bypass = None

    # REQUESTS
    def request(self, fmt, footprint, x0, x1, x1_next, y0, y1, y1_next, tags):
        self._apply_events()
        self.requests = (self.requests + 1) & MASK32
        passes, owner = plan_passes(tags, x1_next, y1_next)
        self.pass_counts.append(len(passes))
        values = [None] * 4
        for slots in passes:
            # under BYPASS the first read of the pass misses; the replay is not forced
            missed = []
            for slot in slots:
                bank, index, field = split_tag(tags[slot])
                if not self.bypass and self.valid[bank][index] and self.tags[bank][index] == field:
                    self.hits = (self.hits + 1) & MASK32
                else:
                    self.misses = (self.misses + 1) & MASK32
                    self.miss_log.append(tags[slot])
                    missed.append(slot)
            for slot in missed:
                bank, index, field = split_tag(tags[slot])
                if tags[slot] not in self.memory:
                    raise KeyError('no block for tag {:09x}'.format(tags[slot]))
                record = astc.decode_record(self.memory[tags[slot]], footprint,
                                            bool(self.profile))
                self.valid[bank][index] = True
                self.tags[bank][index] = field
                self.records[bank][index] = record
            for texel in range(4):
                slot = owner[texel_slot(texel, x1_next, y1_next)]
                if slot not in slots:
                    continue
                bank, index, _ = split_tag(tags[slot])
                x = x1 if texel & 1 else x0
                y = y1 if texel & 2 else y0
                values[texel] = astc.texel(self.records[bank][index], x, y, footprint, fmt)
        self.pair_log.append((0, values[0] | (values[1] << 64)))
        self.pair_log.append((1, values[2] | (values[3] << 64)))
        self.texels = (self.texels + 4) & MASK32
        return values

    def counters(self):
        return [self.requests, self.hits, self.misses, self.texels]


# SELF TEST
def _tag(field, index, bank):
    return (field << 8) | (index << 2) | bank


def selftest():
    block = 0x1FC | (3 << 10) | (((1 << 52) - 1) << 12) | (0xFFFF << 64)
    seam = [_tag(1, 5, 0), _tag(2, 5, 0), _tag(3, 5, 2), _tag(4, 5, 2)]
    corner = [_tag(5, 0, 0), _tag(6, 1, 0), _tag(7, 2, 0), _tag(8, 3, 0)]
    memory = {tag: block for tag in seam + corner}
    cache = Cache(memory)

    # same bank and index, different tags: every request misses twice
    for _ in range(2):
        cache.request(0, 0, 3, 0, 1, 0, 1, 0, seam)
    if cache.misses != 4 or cache.hits != 0 or cache.pass_counts != [2, 2]:
        raise AssertionError('seam quad')
    if cache.miss_log != [seam[0], seam[1]] * 2:
        raise AssertionError('seam miss order')

    # four slots in one bank at distinct indices: four passes, then hits
    cache.request(1, 0, 3, 0, 1, 3, 0, 1, corner)
    cache.request(1, 0, 3, 0, 1, 3, 0, 1, corner)
    if cache.pass_counts[-2:] != [4, 4] or cache.hits != 4 or cache.misses != 8:
        raise AssertionError('corner quad')

    # equal tags are one block, untouched slots are ignored
    cache.invalidate()
    cache.request(0, 0, 1, 0, 1, 1, 0, 1, [seam[0]] * 4)
    cache.request(0, 0, 1, 2, 0, 1, 2, 0, [seam[0], 0, 0, 0])
    if cache.pass_counts[-2:] != [1, 1] or cache.misses != 9 or cache.hits != 5:
        raise AssertionError('equal tags')

    # the profile change is applied before the next request and clears the cache
    cache.set_profile(1)
    cache.set_profile(0)
    cache.request(0, 0, 1, 2, 0, 1, 2, 0, [seam[0], 0, 0, 0])
    if cache.misses != 10 or cache.profile != 0:
        raise AssertionError('profile event')
    if cache.pair_log[-1] != (1, 0xFF | (0xFF << 64)):
        raise AssertionError('texel pair packing')
    if cache.counters() != [7, 5, 10, 28]:
        raise AssertionError('counters')

    # BYPASS: every block of every pass misses, the texels stay the same
    plain = cache.request(0, 0, 1, 2, 0, 1, 2, 0, [seam[0], 0, 0, 0])
    cache.set_profile(0, 1)
    if cache.bypass != 0:
        raise AssertionError('bypass applied before the next request')
    for _ in range(2):
        if cache.request(0, 0, 1, 2, 0, 1, 2, 0, [seam[0], 0, 0, 0]) != plain:
            raise AssertionError('texels under bypass')
    cache.request(1, 0, 3, 0, 1, 3, 0, 1, corner)
    cache.request(1, 0, 3, 0, 1, 3, 0, 1, corner)
    if cache.hits != 6 or cache.misses != 20 or cache.miss_log[-8:] != corner * 2:
        raise AssertionError('bypass misses')

    # a later CTRL write with BYPASS clear turns it off and clears the cache
    cache.set_profile(0, 1)
    cache.invalidate()
    cache.set_profile(0, 0)
    cache.request(1, 0, 3, 0, 1, 3, 0, 1, corner)
    cache.request(1, 0, 3, 0, 1, 3, 0, 1, corner)
    if cache.bypass != 0 or cache.hits != 10 or cache.misses != 24:
        raise AssertionError('bypass off')
    print('cache self test passed')


if __name__ == '__main__':
    import sys
    if '--selftest' in sys.argv:
        selftest()
