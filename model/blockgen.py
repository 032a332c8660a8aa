#!/usr/bin/env python3

import random
import sys

from model import astc

# BLOCK MODE TABLE
BLOCK_MODES = {}
for _mode in range(2048):
    if _mode & 0x1FF == 0x1FC:
        continue
    _layout = astc.decode_block_mode(_mode)
    if _layout is not None:
        BLOCK_MODES.setdefault(_layout, []).append(_mode)

ERROR_KINDS = ('reserved', 'grid', 'weight_bits', 'many_weights', 'dual_four',
               'colour_values', 'colour_bits', 'void_coords')
ERROR_REASONS = {
    'reserved': 'reserved block mode', 'grid': 'grid larger than footprint',
    'weight_bits': 'weight bits outside 24..96', 'many_weights': 'more than 64 weights',
    'dual_four': 'dual plane with four partitions', 'colour_values': 'more than 18 colour values',
    'colour_bits': 'too few colour bits', 'void_coords': 'void-extent coordinates',
}

RESERVED_MODES = [m for m in range(2048)
                  if m & 0x1FF != 0x1FC and astc.decode_block_mode(m) is None]


def colour_quant_for(modes, weight_bits, dual):
    """Colour quantization that the decoder derives, or None if it is an error."""
    partitions = len(modes)
    count = sum(((m >> 2) + 1) * 2 for m in modes)
    if count > 18:
        return None
    extra = 0
    if partitions > 1 and len(set(modes)) > 1:
        extra = 3 * partitions - 4
    available = (111 if partitions == 1 else 99) - weight_bits - extra - 2 * dual
    for quant in range(20, 3, -1):
        if astc.ise_bit_count(count, quant) <= available:
            return quant
    return None


def encode_modes(modes):
    """Endpoint mode field: (low six bits, high bits, high bit count)."""
    partitions = len(modes)
    if partitions == 1:
        return modes[0], 0, 0
    if len(set(modes)) == 1:
        return modes[0] << 2, 0, 0
    classes = [m >> 2 for m in modes]
    base = min(min(classes), 2)
    if max(classes) - base > 1:
        raise ValueError('endpoint classes more than one apart')
    encoded = base + 1
    for i, mode_class in enumerate(classes):
        encoded |= (mode_class - base) << (2 + i)
    for i, mode in enumerate(modes):
        encoded |= (mode & 3) << (2 + partitions + 2 * i)
    extra = 3 * partitions - 4
    return encoded & 0x3F, encoded >> 6, extra


def encode_block(width, height, dual, weight_quant, modes, colour_raw, weight_raw,
                 seed=0, ccs=0, block_mode=None):
    """Encode a normal block; colour_raw and weight_raw are quantized values."""
    layout = (width, height, dual, weight_quant)
    if block_mode is None:
        block_mode = BLOCK_MODES[layout][0]
    if astc.decode_block_mode(block_mode) != layout:
        raise ValueError('block mode does not match the layout')
    weight_count = width * height * (dual + 1)
    if len(weight_raw) != weight_count:
        raise ValueError('weight count')
    weight_bits = astc.ise_bit_count(weight_count, weight_quant)
    partitions = len(modes)
    colour_quant = colour_quant_for(modes, weight_bits, dual)
    if colour_quant is None:
        raise ValueError('no colour quantization fits')
    if len(colour_raw) != sum(((m >> 2) + 1) * 2 for m in modes):
        raise ValueError('colour value count')

    block = block_mode | ((partitions - 1) << 11)
    low, high, extra = encode_modes(modes)
    if partitions == 1:
        block |= low << 13
        colour_start = 17
    else:
        block |= (seed & 0x3FF) << 13
        block |= low << 23
        colour_start = 29
    below_weights = 128 - weight_bits
    if extra:
        block |= high << (below_weights - extra)
    if dual:
        block |= (ccs & 3) << (below_weights - extra - 2)

    stream, _ = astc.ise_encode(colour_raw, colour_quant)
    block |= stream << colour_start
    stream, length = astc.ise_encode(weight_raw, weight_quant)
    reversed_stream = int(format(stream, '0{}b'.format(length))[::-1], 2)
    block |= reversed_stream << (128 - length)
    return block


def encode_void(colour, hdr=False, coords=None):
    """Void-extent block with a colour of four 16-bit values."""
    if coords is None:
        coords = [0x1FFF] * 4
    block = 0x1FC | (int(hdr) << 9) | (3 << 10)
    for i, value in enumerate(coords):
        block |= value << (12 + 13 * i)
    for channel, value in enumerate(colour):
        block |= value << (64 + 16 * channel)
    return block


# RANDOM VALID BLOCKS
LDR_MODES = (0, 1, 4, 5, 6, 8, 9, 10, 12, 13)
ALL_MODES = tuple(range(16))


_LAYOUT_CACHE = {}


def layouts_for(footprint):
    if footprint in _LAYOUT_CACHE:
        return _LAYOUT_CACHE[footprint]
    block_width, block_height = astc.footprint_size(footprint)
    result = []
    for layout in BLOCK_MODES:
        width, height, dual, quant = layout
        if width > block_width or height > block_height:
            continue
        count = width * height * (dual + 1)
        bits = astc.ise_bit_count(count, quant)
        if count <= 64 and 24 <= bits <= 96:
            result.append(layout)
    _LAYOUT_CACHE[footprint] = sorted(result)
    return _LAYOUT_CACHE[footprint]


def random_fields(rng, footprint, hdr=False, partitions=None, dual=None, modes=None,
                  weight_quant=None, tries=5000):
    """Random fields of a valid normal block, as a dict for encode_fields."""
    choices = layouts_for(footprint)
    mode_pool = ALL_MODES if hdr else LDR_MODES
    for _ in range(tries):
        layout = rng.choice(choices)
        width, height, layout_dual, quant = layout
        if dual is not None and layout_dual != dual:
            continue
        if weight_quant is not None and quant != weight_quant:
            continue
        count = partitions if partitions is not None else rng.randint(1, 4)
        if layout_dual and count == 4:
            continue
        if modes is not None:
            chosen = list(modes)
            count = len(chosen)
        else:
            base = rng.choice(mode_pool)
            chosen = []
            for _ in range(count):
                near = [m for m in mode_pool if abs((m >> 2) - (base >> 2)) <= 1
                        and (m >> 2) >= (base >> 2)]
                chosen.append(rng.choice(near))
        weight_bits = astc.ise_bit_count(width * height * (layout_dual + 1), quant)
        colour_quant = colour_quant_for(chosen, weight_bits, layout_dual)
        if colour_quant is None:
            continue
        levels = astc.QUANT[colour_quant][0]
        values = sum(((m >> 2) + 1) * 2 for m in chosen)
        weight_levels = astc.QUANT[quant][0]
        return {
            'width': width, 'height': height, 'dual': layout_dual, 'weight_quant': quant,
            'modes': chosen, 'seed': rng.getrandbits(10), 'ccs': rng.getrandbits(2),
            'colour_raw': [rng.randrange(levels) for _ in range(values)],
            'weight_raw': [rng.randrange(weight_levels)
                           for _ in range(width * height * (layout_dual + 1))],
            'block_mode': rng.choice(BLOCK_MODES[layout]),
        }
    raise ValueError('no valid block found for these constraints')


def encode_fields(fields):
    return encode_block(fields['width'], fields['height'], fields['dual'],
                        fields['weight_quant'], fields['modes'], fields['colour_raw'],
                        fields['weight_raw'], seed=fields['seed'], ccs=fields['ccs'],
                        block_mode=fields['block_mode'])


def random_block(rng, footprint, hdr=False, **constraints):
    return encode_fields(random_fields(rng, footprint, hdr, **constraints))


def error_kinds_for(footprint):
    """Error kinds that a footprint can show."""
    kinds = list(ERROR_KINDS)
    if footprint >= 13:
        kinds.remove('grid')
    if footprint < 5:
        kinds.remove('many_weights')
    return kinds


def error_block(rng, footprint, kind):
    """A block that decodes as an error block, of the named kind."""
    block_width, block_height = astc.footprint_size(footprint)
    if kind == 'reserved':
        return rng.choice(RESERVED_MODES) | (rng.getrandbits(117) << 11)
    if kind == 'grid':
        big = [layout for layout in BLOCK_MODES
               if layout[0] > block_width or layout[1] > block_height]
        if not big:
            raise ValueError('footprint takes every grid')
        mode = rng.choice(BLOCK_MODES[rng.choice(big)])
        return mode | (rng.getrandbits(117) << 11)
    if kind == 'weight_bits':
        bad = []
        for layout in BLOCK_MODES:
            width, height, dual, quant = layout
            count = width * height * (dual + 1)
            if width <= block_width and height <= block_height and count <= 64:
                bits = astc.ise_bit_count(count, quant)
                if bits < 24 or bits > 96:
                    bad.append(layout)
        mode = rng.choice(BLOCK_MODES[rng.choice(bad)])
        return mode | (rng.getrandbits(117) << 11)
    if kind == 'dual_four':
        layouts = [layout for layout in layouts_for(footprint) if layout[2]]
        mode = rng.choice(BLOCK_MODES[rng.choice(layouts)])
        return mode | (3 << 11) | (rng.getrandbits(115) << 13)
    if kind == 'many_weights':
        big = [layout for layout in BLOCK_MODES
               if layout[0] <= block_width and layout[1] <= block_height
               and layout[0] * layout[1] * (layout[2] + 1) > 64]
        if not big:
            raise ValueError('footprint takes no grid with more than 64 weights')
        mode = rng.choice(BLOCK_MODES[rng.choice(big)])
        return mode | (rng.getrandbits(117) << 11)
    if kind == 'colour_values':
        layouts = [layout for layout in layouts_for(footprint) if not layout[2]]
        mode = rng.choice(BLOCK_MODES[rng.choice(layouts)])
        endpoint_mode = rng.randrange(12, 16)
        block = mode | (3 << 11) | (rng.getrandbits(10) << 13) | ((endpoint_mode << 2) << 23)
        return block | (rng.getrandbits(99) << 29)
    if kind == 'colour_bits':
        layouts = [layout for layout in layouts_for(footprint)
                   if astc.ise_bit_count(layout[0] * layout[1] * (layout[2] + 1),
                                         layout[3]) > 90]
        mode = rng.choice(BLOCK_MODES[rng.choice(layouts)])
        return mode | (rng.randrange(12, 16) << 13) | (rng.getrandbits(111) << 17)
    if kind == 'void_coords':
        return encode_void([rng.getrandbits(16) for _ in range(4)],
                           coords=[100, 50, 7, 300])
    raise ValueError(kind)


# SELF TEST
def _check_roundtrip(rng, footprint, hdr, count, constraints=None):
    constraints = constraints or {}
    for _ in range(count):
        fields = random_fields(rng, footprint, hdr, **constraints)
        block = encode_fields(fields)
        parsed = astc.parse_block(block, footprint, hdr)
        if parsed['kind'] != 'normal':
            raise AssertionError('encoded block decodes as {}: {:032x}'.format(
                parsed.get('why', parsed['kind']), block))
        for key in ('width', 'height', 'dual', 'weight_quant', 'modes', 'colour_raw',
                    'weight_raw', 'block_mode'):
            if parsed[key] != fields[key]:
                raise AssertionError('field {} differs for {:032x}'.format(key, block))
        if len(fields['modes']) > 1 and parsed['seed'] != fields['seed']:
            raise AssertionError('seed differs')
        if fields['dual'] and parsed['ccs'] != fields['ccs']:
            raise AssertionError('ccs differs')


def selftest():
    rng = random.Random(12345)
    for footprint in range(14):
        for hdr in (False, True):
            _check_roundtrip(rng, footprint, hdr, 150)
    for mode in ALL_MODES:
        for partitions in (1, 2, 3):
            if ((mode >> 2) + 1) * 2 * partitions > 18:
                continue
            _check_roundtrip(rng, 13, True, 10, {'modes': [mode] * partitions})
    for quant in range(12):
        _check_roundtrip(rng, 13, False, 10, {'weight_quant': quant})
    _check_roundtrip(rng, 13, True, 20, {'partitions': 3, 'dual': 1})
    _check_roundtrip(rng, 13, True, 20, {'partitions': 4, 'dual': 0})
    for footprint in range(14):
        for kind in ERROR_KINDS:
            if kind == 'grid' and footprint == 13:
                continue
            if kind == 'many_weights' and footprint < 5:
                continue
            for _ in range(20):
                block = error_block(rng, footprint, kind)
                parsed = astc.parse_block(block, footprint, True)
                if parsed['kind'] != 'error' or parsed['why'] != ERROR_REASONS[kind]:
                    raise AssertionError('{} block {:032x} decodes as {}'.format(
                        kind, block, parsed.get('why', parsed['kind'])))
    colour = [0x1234, 0x8000, 0xFFFF, 0x0001]
    parsed = astc.parse_block(encode_void(colour, hdr=True), 4, True)
    if parsed['kind'] != 'void' or parsed['colour'] != colour or not parsed['hdr']:
        raise AssertionError('void extent round trip')
    if astc.parse_block(encode_void(colour, hdr=True), 4, False)['kind'] != 'error':
        raise AssertionError('HDR void extent under LDR must be an error block')
    for quant in range(21):
        levels = astc.QUANT[quant][0]
        for count in (1, 2, 3, 4, 5, 6, 7, 18):
            values = [rng.randrange(levels) for _ in range(count)]
            stream, length = astc.ise_encode(values, quant)
            if length != astc.ise_bit_count(count, quant) or stream >> length:
                raise AssertionError('ISE length')
            if astc.ise_decode(stream, count, quant) != values:
                raise AssertionError('ISE round trip at quantization {}'.format(quant))
    print('blockgen self test passed')


if __name__ == '__main__':
    if '--selftest' in sys.argv:
        selftest()
