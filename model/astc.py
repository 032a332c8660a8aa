#!/usr/bin/env python3

import sys

# FOOTPRINTS
FOOTPRINTS = [
    (4, 4), (5, 4), (5, 5), (6, 5), (6, 6), (8, 5), (8, 6), (8, 8),
    (10, 5), (10, 6), (10, 8), (10, 10), (12, 10), (12, 12), (12, 12), (12, 12),
]

ERROR_UNORM8 = 0xFF00FF | (0xFF << 24)
ERROR_FP16 = 0x3C00 | (0x0000 << 16) | (0x3C00 << 32) | (0x3C00 << 48)

HDR_MODES = (2, 3, 7, 11, 14, 15)
HDR_ALPHA_MODES = (2, 3, 7, 11, 15)


def footprint_size(footprint):
    return FOOTPRINTS[footprint & 15]


# QUANTIZATION LEVELS
# (levels, trits, quints, bits) indexed by quantization method 0..20
QUANT = [
    (2, 0, 0, 1), (3, 1, 0, 0), (4, 0, 0, 2), (5, 0, 1, 0), (6, 1, 0, 1),
    (8, 0, 0, 3), (10, 0, 1, 1), (12, 1, 0, 2), (16, 0, 0, 4), (20, 0, 1, 2),
    (24, 1, 0, 3), (32, 0, 0, 5), (40, 0, 1, 3), (48, 1, 0, 4), (64, 0, 0, 6),
    (80, 0, 1, 4), (96, 1, 0, 5), (128, 0, 0, 7), (160, 0, 1, 5), (192, 1, 0, 6),
    (256, 0, 0, 8),
]


def ise_bit_count(count, quant):
    _, trits, quints, bits = QUANT[quant]
    total = count * bits
    if trits:
        total += (8 * count + 4) // 5
    if quints:
        total += (7 * count + 2) // 3
    return total


# TRIT AND QUINT TABLES
def _decode_trit_block(t):
    def bit(n):
        return (t >> n) & 1
    if (t >> 2) & 7 == 7:
        c = (((t >> 5) & 7) << 2) | (t & 3)
        t4 = 2
        t3 = 2
    else:
        c = t & 0x1F
        if (t >> 5) & 3 == 3:
            t4 = 2
            t3 = bit(7)
        else:
            t4 = bit(7)
            t3 = (t >> 5) & 3
    if c & 3 == 3:
        t2 = 2
        t1 = (c >> 4) & 1
        t0 = (((c >> 3) & 1) << 1) | (((c >> 2) & 1) & ~((c >> 3) & 1) & 1)
    elif (c >> 2) & 3 == 3:
        t2 = 2
        t1 = 2
        t0 = c & 3
    else:
        t2 = (c >> 4) & 1
        t1 = (c >> 2) & 3
        t0 = (((c >> 1) & 1) << 1) | ((c & 1) & ~((c >> 1) & 1) & 1)
    return (t0, t1, t2, t3, t4)


def _decode_quint_block(q):
    if (q >> 1) & 3 == 3 and (q >> 5) & 3 == 0:
        q0_ = q & 1
        q2 = (q0_ << 2) | ((((q >> 4) & 1) & (q0_ ^ 1)) << 1) | (((q >> 3) & 1) & (q0_ ^ 1))
        q1 = 4
        q0 = 4
    else:
        if (q >> 1) & 3 == 3:
            q2 = 4
            c = (((q >> 3) & 3) << 3) | ((~(q >> 5) & 3) << 1) | (q & 1)
        else:
            q2 = (q >> 5) & 3
            c = q & 0x1F
        if c & 7 == 5:
            q1 = 4
            q0 = (c >> 3) & 3
        else:
            q1 = (c >> 3) & 3
            q0 = c & 7
    return (q0, q1, q2)


TRIT_DECODE = [_decode_trit_block(t) for t in range(256)]
QUINT_DECODE = [_decode_quint_block(q) for q in range(128)]
TRIT_ENCODE = {}
QUINT_ENCODE = {}
for _t in range(256):
    TRIT_ENCODE.setdefault(TRIT_DECODE[_t], _t)
for _q in range(128):
    QUINT_ENCODE.setdefault(QUINT_DECODE[_q], _q)


# INTEGER SEQUENCE DECODE
def ise_decode(stream, count, quant):
    """Decode count values from an integer stream that starts at bit 0 of stream."""
    _, trits, quints, bits = QUANT[quant]
    stream &= (1 << ise_bit_count(count, quant)) - 1
    mask = (1 << bits) - 1
    values = []
    pos = 0
    if trits:
        for start in range(0, count, 5):
            low = []
            packed = 0
            for j, width in enumerate((2, 2, 1, 2, 1)):
                low.append((stream >> pos) & mask)
                pos += bits
                packed |= ((stream >> pos) & ((1 << width) - 1)) << (0, 2, 4, 5, 7)[j]
                pos += width
            high = TRIT_DECODE[packed]
            for j in range(5):
                values.append((high[j] << bits) | low[j])
    elif quints:
        for start in range(0, count, 3):
            low = []
            packed = 0
            for j, width in enumerate((3, 2, 2)):
                low.append((stream >> pos) & mask)
                pos += bits
                packed |= ((stream >> pos) & ((1 << width) - 1)) << (0, 3, 5)[j]
                pos += width
            high = QUINT_DECODE[packed]
            for j in range(3):
                values.append((high[j] << bits) | low[j])
    else:
        for j in range(count):
            values.append((stream >> pos) & mask)
            pos += bits
    return values[:count]


def ise_encode(values, quant):
    """Pack values into an integer stream; returns (stream, bit count)."""
    _, trits, quints, bits = QUANT[quant]
    mask = (1 << bits) - 1
    count = len(values)
    stream = 0
    pos = 0

    def put(value, width):
        nonlocal stream, pos
        stream |= (value & ((1 << width) - 1)) << pos
        pos += width

    if trits:
        padded = list(values) + [0] * (-count % 5)
        for start in range(0, len(padded), 5):
            group = padded[start:start + 5]
            packed = TRIT_ENCODE[tuple(v >> bits for v in group)]
            for j, width in enumerate((2, 2, 1, 2, 1)):
                put(group[j] & mask, bits)
                put(packed >> (0, 2, 4, 5, 7)[j], width)
    elif quints:
        padded = list(values) + [0] * (-count % 3)
        for start in range(0, len(padded), 3):
            group = padded[start:start + 3]
            packed = QUINT_ENCODE[tuple(v >> bits for v in group)]
            for j, width in enumerate((3, 2, 2)):
                put(group[j] & mask, bits)
                put(packed >> (0, 3, 5)[j], width)
    else:
        for v in values:
            put(v, bits)
    length = ise_bit_count(count, quant)
    return stream & ((1 << length) - 1), length


# UNQUANTIZATION
def _pattern(pattern, value):
    result = 0
    for letter in pattern:
        result <<= 1
        if letter != '0':
            result |= (value >> (ord(letter) - ord('a'))) & 1
    return result


_WEIGHT_TQ = {
    (1, 0, 0): None, (1, 0, 1): ('0000000', 50), (1, 0, 2): ('b000b0b', 23),
    (1, 0, 3): ('cb000cb', 11), (0, 1, 0): None, (0, 1, 1): ('0000000', 28),
    (0, 1, 2): ('b0000b0', 13),
}

_COLOUR_TQ = {
    (1, 0, 1): ('000000000', 204), (0, 1, 1): ('000000000', 113),
    (1, 0, 2): ('b000b0bb0', 93), (0, 1, 2): ('b0000bb00', 54),
    (1, 0, 3): ('cb000cbcb', 44), (0, 1, 3): ('cb0000cbc', 26),
    (1, 0, 4): ('dcb000dcb', 22), (0, 1, 4): ('dcb0000dc', 13),
    (1, 0, 5): ('edcb000ed', 11), (0, 1, 5): ('edcb0000e', 6),
    (1, 0, 6): ('fedcb000f', 5),
}


def _replicate(value, bits, width):
    result = 0
    filled = 0
    while filled < width:
        result = (result << bits) | value
        filled += bits
    return result >> (filled - width)


def unquantize_weight(value, quant):
    _, trits, quints, bits = QUANT[quant]
    if not trits and not quints:
        result = _replicate(value, bits, 6)
    elif bits == 0:
        result = ([0, 32, 63] if trits else [0, 16, 32, 47, 63])[value]
    else:
        pattern, scale = _WEIGHT_TQ[(trits, quints, bits)]
        low = value & ((1 << bits) - 1)
        digit = value >> bits
        a = 0x7F if low & 1 else 0
        t = digit * scale + _pattern(pattern, low >> 0)
        t ^= a
        result = (a & 0x20) | (t >> 2)
    if result > 32:
        result += 1
    return result


def unquantize_colour(value, quant):
    _, trits, quints, bits = QUANT[quant]
    if not trits and not quints:
        return _replicate(value, bits, 8)
    pattern, scale = _COLOUR_TQ[(trits, quints, bits)]
    low = value & ((1 << bits) - 1)
    digit = value >> bits
    a = 0x1FF if low & 1 else 0
    t = digit * scale + _pattern(pattern, low)
    t ^= a
    return (a & 0x80) | (t >> 2)


WEIGHT_UNQUANT = [[unquantize_weight(v, q) for v in range(QUANT[q][0])] for q in range(12)]
COLOUR_UNQUANT = [[unquantize_colour(v, q) for v in range(QUANT[q][0])] if q >= 4 else None
                  for q in range(21)]


# BLOCK MODE
def decode_block_mode(mode):
    """Returns (width, height, dual, weight quant) or None for a reserved mode."""
    quant_low = (mode >> 4) & 1
    high = (mode >> 9) & 1
    dual = (mode >> 10) & 1
    a = (mode >> 5) & 3
    if mode & 3:
        quant_low |= (mode & 3) << 1
        b = (mode >> 7) & 3
        layout = (mode >> 2) & 3
        if layout == 0:
            width, height = b + 4, a + 2
        elif layout == 1:
            width, height = b + 8, a + 2
        elif layout == 2:
            width, height = a + 2, b + 8
        elif mode & 0x100:
            width, height = (b & 1) + 2, a + 2
        else:
            width, height = a + 2, (b & 1) + 6
    else:
        if (mode >> 2) & 3 == 0:
            return None
        quant_low |= ((mode >> 2) & 3) << 1
        b = (mode >> 9) & 3
        layout = (mode >> 7) & 3
        if layout == 0:
            width, height = 12, a + 2
        elif layout == 1:
            width, height = a + 2, 12
        elif layout == 2:
            width, height = a + 6, b + 6
            dual = 0
            high = 0
        elif a == 0:
            width, height = 6, 10
        elif a == 1:
            width, height = 10, 6
        else:
            return None
    return width, height, dual, quant_low - 2 + 6 * high


# PARTITION HASH
def hash52(value):
    value &= 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0xEEDE0891) & 0xFFFFFFFF
    value ^= value >> 5
    value = (value + (value << 16)) & 0xFFFFFFFF
    value ^= value >> 7
    value ^= value >> 3
    value = (value ^ (value << 6)) & 0xFFFFFFFF
    value ^= value >> 17
    return value


def partition_rnum(seed, count):
    return hash52(seed + (count - 1) * 1024)


def select_partition_rnum(rnum, seed_low, x, y, count, small):
    """select_partition for z = 0 from the hash value and seed bits 1 and 0."""
    if count == 1:
        return 0
    if small:
        x <<= 1
        y <<= 1
    seeds = [(rnum >> shift) & 0xF for shift in (0, 4, 8, 12, 16, 20, 24, 28)]
    seeds = [s * s for s in seeds]
    if seed_low & 1:
        sh1 = 4 if seed_low & 2 else 5
        sh2 = 6 if count == 3 else 5
    else:
        sh1 = 6 if count == 3 else 5
        sh2 = 4 if seed_low & 2 else 5
    shifts = [sh1, sh2] * 4
    seeds = [s >> sh for s, sh in zip(seeds, shifts)]
    a = (seeds[0] * x + seeds[1] * y + (rnum >> 14)) & 0x3F
    b = (seeds[2] * x + seeds[3] * y + (rnum >> 10)) & 0x3F
    c = (seeds[4] * x + seeds[5] * y + (rnum >> 6)) & 0x3F
    d = (seeds[6] * x + seeds[7] * y + (rnum >> 2)) & 0x3F
    if count < 4:
        d = 0
    if count < 3:
        c = 0
    if a >= b and a >= c and a >= d:
        return 0
    if b >= c and b >= d:
        return 1
    if c >= d:
        return 2
    return 3


def select_partition(seed, x, y, count, texels):
    return select_partition_rnum(partition_rnum(seed, count), seed & 3, x, y, count, texels < 31)


# ENDPOINT DECODE
def _bit_transfer_signed(a, b):
    b = (b >> 1) | (a & 0x80)
    a = (a >> 1) & 0x3F
    if a & 0x20:
        a -= 0x40
    return a, b


def _blue_contract(r, g, b, a):
    return [(r + b) >> 1, (g + b) >> 1, b, a]


def _clamp(value, low, high):
    return max(low, min(high, value))


def _sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def _hdr_rgb_scale(v):
    modeval = ((v[0] & 0xC0) >> 6) | ((v[1] & 0x80) >> 5) | ((v[2] & 0x80) >> 4)
    if modeval & 0xC != 0xC:
        major = modeval >> 2
        mode = modeval & 3
    elif modeval != 0xF:
        major = modeval & 3
        mode = 4
    else:
        major = 0
        mode = 5
    red = v[0] & 0x3F
    green = v[1] & 0x1F
    blue = v[2] & 0x1F
    scale = v[3] & 0x1F
    x0 = (v[1] >> 6) & 1
    x1 = (v[1] >> 5) & 1
    x2 = (v[2] >> 6) & 1
    x3 = (v[2] >> 5) & 1
    x4 = (v[3] >> 7) & 1
    x5 = (v[3] >> 6) & 1
    x6 = (v[3] >> 5) & 1
    ohm = 1 << mode
    if ohm & 0x30:
        green |= x0 << 6
    if ohm & 0x3A:
        green |= x1 << 5
    if ohm & 0x30:
        blue |= x2 << 6
    if ohm & 0x3A:
        blue |= x3 << 5
    if ohm & 0x3D:
        scale |= x6 << 5
    if ohm & 0x2D:
        scale |= x5 << 6
    if ohm & 0x04:
        scale |= x4 << 7
    if ohm & 0x3B:
        red |= x4 << 6
    if ohm & 0x04:
        red |= x3 << 6
    if ohm & 0x10:
        red |= x5 << 7
    if ohm & 0x0F:
        red |= x2 << 7
    if ohm & 0x05:
        red |= x1 << 8
    if ohm & 0x0A:
        red |= x0 << 8
    if ohm & 0x05:
        red |= x0 << 9
    if ohm & 0x02:
        red |= x6 << 9
    if ohm & 0x01:
        red |= x3 << 10
    if ohm & 0x02:
        red |= x5 << 10
    shift = (1, 1, 2, 3, 4, 5)[mode]
    red <<= shift
    green <<= shift
    blue <<= shift
    scale <<= shift
    if mode != 5:
        green = red - green
        blue = red - blue
    if major == 1:
        red, green = green, red
    elif major == 2:
        red, blue = blue, red
    e1 = [_clamp(red, 0, 0xFFF), _clamp(green, 0, 0xFFF), _clamp(blue, 0, 0xFFF), 0x780]
    e0 = [_clamp(red - scale, 0, 0xFFF), _clamp(green - scale, 0, 0xFFF),
          _clamp(blue - scale, 0, 0xFFF), 0x780]
    return e0, e1


def _hdr_rgb_direct(v):
    major = ((v[4] & 0x80) >> 7) | ((v[5] & 0x80) >> 6)
    if major == 3:
        e0 = [v[0] << 4, v[2] << 4, (v[4] & 0x7F) << 5, 0x780]
        e1 = [v[1] << 4, v[3] << 4, (v[5] & 0x7F) << 5, 0x780]
        return e0, e1
    mode = ((v[1] & 0x80) >> 7) | ((v[2] & 0x80) >> 6) | ((v[3] & 0x80) >> 5)
    va = v[0] | ((v[1] & 0x40) << 2)
    vb0 = v[2] & 0x3F
    vb1 = v[3] & 0x3F
    vc = v[1] & 0x3F
    dbits = (7, 6, 7, 6, 5, 6, 5, 6)[mode]
    vd0 = _sign_extend(v[4] & 0x7F, dbits)
    vd1 = _sign_extend(v[5] & 0x7F, dbits)
    x0 = (v[2] >> 6) & 1
    x1 = (v[3] >> 6) & 1
    x2 = (v[4] >> 6) & 1
    x3 = (v[5] >> 6) & 1
    x4 = (v[4] >> 5) & 1
    x5 = (v[5] >> 5) & 1
    ohm = 1 << mode
    if ohm & 0xA4:
        va |= x0 << 9
    if ohm & 0x08:
        va |= x2 << 9
    if ohm & 0x50:
        va |= x4 << 9
    if ohm & 0x50:
        va |= x5 << 10
    if ohm & 0xA0:
        va |= x1 << 10
    if ohm & 0xC0:
        va |= x2 << 11
    if ohm & 0x04:
        vc |= x1 << 6
    if ohm & 0xE8:
        vc |= x3 << 6
    if ohm & 0x20:
        vc |= x2 << 7
    if ohm & 0x5B:
        vb0 |= x0 << 6
    if ohm & 0x5B:
        vb1 |= x1 << 6
    if ohm & 0x12:
        vb0 |= x2 << 7
    if ohm & 0x12:
        vb1 |= x3 << 7
    shift = (mode >> 1) ^ 3
    va <<= shift
    vb0 <<= shift
    vb1 <<= shift
    vc <<= shift
    vd0 *= 1 << shift
    vd1 *= 1 << shift
    e1 = [_clamp(va, 0, 0xFFF), _clamp(va - vb0, 0, 0xFFF), _clamp(va - vb1, 0, 0xFFF), 0x780]
    e0 = [_clamp(va - vc, 0, 0xFFF), _clamp(va - vb0 - vc - vd0, 0, 0xFFF),
          _clamp(va - vb1 - vc - vd1, 0, 0xFFF), 0x780]
    if major == 1:
        e0[0], e0[1] = e0[1], e0[0]
        e1[0], e1[1] = e1[1], e1[0]
    elif major == 2:
        e0[0], e0[2] = e0[2], e0[0]
        e1[0], e1[2] = e1[2], e1[0]
    return e0, e1


def _hdr_alpha(v6, v7):
    mode = ((v6 >> 7) & 1) | ((v7 >> 6) & 2)
    v6 &= 0x7F
    v7 &= 0x7F
    if mode == 3:
        return v6 << 5, v7 << 5
    v6 |= (v7 << (mode + 1)) & 0x780
    v7 &= 0x3F >> mode
    v7 ^= 0x20 >> mode
    v7 -= 0x20 >> mode
    v6 <<= 4 - mode
    v7 *= 1 << (4 - mode)
    v7 += v6
    return v6, _clamp(v7, 0, 0xFFF)


def decode_endpoints(mode, v):
    """Endpoint pair of one colour endpoint mode: lists of four channel values.

    LDR channels are 8-bit, HDR channels 12-bit.
    """
    if mode == 0:
        return [v[0], v[0], v[0], 0xFF], [v[1], v[1], v[1], 0xFF]
    if mode == 1:
        l0 = (v[0] >> 2) | (v[1] & 0xC0)
        l1 = min(l0 + (v[1] & 0x3F), 0xFF)
        return [l0, l0, l0, 0xFF], [l1, l1, l1, 0xFF]
    if mode == 2:
        if v[1] >= v[0]:
            y0 = v[0] << 4
            y1 = v[1] << 4
        else:
            y0 = (v[1] << 4) + 8
            y1 = (v[0] << 4) - 8
        return [y0, y0, y0, 0x780], [y1, y1, y1, 0x780]
    if mode == 3:
        if v[0] & 0x80:
            y0 = ((v[1] & 0xE0) << 4) | ((v[0] & 0x7F) << 2)
            d = (v[1] & 0x1F) << 2
        else:
            y0 = ((v[1] & 0xF0) << 4) | ((v[0] & 0x7F) << 1)
            d = (v[1] & 0x0F) << 1
        y1 = min(y0 + d, 0xFFF)
        return [y0, y0, y0, 0x780], [y1, y1, y1, 0x780]
    if mode == 4:
        return [v[0], v[0], v[0], v[2]], [v[1], v[1], v[1], v[3]]
    if mode == 5:
        d1, b0 = _bit_transfer_signed(v[1], v[0])
        d3, b2 = _bit_transfer_signed(v[3], v[2])
        e0 = [b0, b0, b0, b2]
        e1 = [b0 + d1, b0 + d1, b0 + d1, b2 + d3]
        return [_clamp(c, 0, 255) for c in e0], [_clamp(c, 0, 255) for c in e1]
    if mode == 6:
        return ([(v[0] * v[3]) >> 8, (v[1] * v[3]) >> 8, (v[2] * v[3]) >> 8, 0xFF],
                [v[0], v[1], v[2], 0xFF])
    if mode == 7:
        return _hdr_rgb_scale(v)
    if mode in (8, 12):
        a0, a1 = (v[6], v[7]) if mode == 12 else (0xFF, 0xFF)
        if v[1] + v[3] + v[5] >= v[0] + v[2] + v[4]:
            return [v[0], v[2], v[4], a0], [v[1], v[3], v[5], a1]
        return _blue_contract(v[1], v[3], v[5], a1), _blue_contract(v[0], v[2], v[4], a0)
    if mode in (9, 13):
        pairs = 4 if mode == 13 else 3
        base = []
        offset = []
        for i in range(pairs):
            d, b = _bit_transfer_signed(v[2 * i + 1], v[2 * i])
            base.append(b)
            offset.append(d)
        if mode == 9:
            base.append(0xFF)
            offset.append(0)
        total = [b + d for b, d in zip(base, offset)]
        if offset[0] + offset[1] + offset[2] >= 0:
            e0, e1 = base, total
        else:
            e0 = _blue_contract(*total)
            e1 = _blue_contract(*base)
        return [_clamp(c, 0, 255) for c in e0], [_clamp(c, 0, 255) for c in e1]
    if mode == 10:
        return ([(v[0] * v[3]) >> 8, (v[1] * v[3]) >> 8, (v[2] * v[3]) >> 8, v[4]],
                [v[0], v[1], v[2], v[5]])
    if mode == 11:
        return _hdr_rgb_direct(v)
    if mode == 14:
        e0, e1 = _hdr_rgb_direct(v)
        e0[3] = v[6]
        e1[3] = v[7]
        return e0, e1
    e0, e1 = _hdr_rgb_direct(v)
    e0[3], e1[3] = _hdr_alpha(v[6], v[7])
    return e0, e1


# PHYSICAL BLOCK DECODE
def _bits(block, start, width):
    return (block >> start) & ((1 << width) - 1)


def _reverse128(block):
    return int(format(block, '0128b')[::-1], 2)


def parse_block(block, footprint, profile_hdr):
    """Symbolic fields of a block, or a dict with kind 'error' or 'void'."""
    block_width, block_height = footprint_size(footprint)
    mode = _bits(block, 0, 11)

    # void extent
    if mode & 0x1FF == 0x1FC:
        hdr = (mode >> 9) & 1
        if _bits(block, 10, 2) != 3:
            return {'kind': 'error', 'why': 'void-extent reserved bits'}
        coords = [_bits(block, 12 + 13 * i, 13) for i in range(4)]
        if coords != [0x1FFF] * 4 and (coords[0] >= coords[1] or coords[2] >= coords[3]):
            return {'kind': 'error', 'why': 'void-extent coordinates'}
        if hdr and not profile_hdr:
            return {'kind': 'error', 'why': 'HDR void extent under LDR'}
        colour = [_bits(block, 64 + 16 * c, 16) for c in range(4)]
        return {'kind': 'void', 'hdr': hdr, 'colour': colour, 'coords': coords}

    layout = decode_block_mode(mode)
    if layout is None:
        return {'kind': 'error', 'why': 'reserved block mode'}
    width, height, dual, weight_quant = layout
    if width > block_width or height > block_height:
        return {'kind': 'error', 'why': 'grid larger than footprint'}
    weight_count = width * height * (dual + 1)
    if weight_count > 64:
        return {'kind': 'error', 'why': 'more than 64 weights'}
    weight_bits = ise_bit_count(weight_count, weight_quant)
    if weight_bits < 24 or weight_bits > 96:
        return {'kind': 'error', 'why': 'weight bits outside 24..96'}
    partitions = _bits(block, 11, 2) + 1
    if dual and partitions == 4:
        return {'kind': 'error', 'why': 'dual plane with four partitions'}

    # endpoint modes
    below_weights = 128 - weight_bits
    extra_bits = 0
    seed = 0
    if partitions == 1:
        modes = [_bits(block, 13, 4)]
        colour_start = 17
    else:
        seed = _bits(block, 13, 10)
        colour_start = 29
        encoded = _bits(block, 23, 6)
        if encoded & 3 == 0:
            modes = [encoded >> 2] * partitions
        else:
            extra_bits = 3 * partitions - 4
            encoded |= _bits(block, below_weights - extra_bits, extra_bits) << 6
            base_class = (encoded & 3) - 1
            modes = []
            pos = 2 + partitions
            for i in range(partitions):
                mode_class = base_class + ((encoded >> (2 + i)) & 1)
                modes.append((mode_class << 2) | ((encoded >> (pos + 2 * i)) & 3))
    ccs = 0
    if dual:
        ccs = _bits(block, below_weights - extra_bits - 2, 2)

    # colour quantization
    colour_count = sum(((m >> 2) + 1) * 2 for m in modes)
    if colour_count > 18:
        return {'kind': 'error', 'why': 'more than 18 colour values'}
    colour_bits = (111 if partitions == 1 else 99) - weight_bits - extra_bits - 2 * dual
    colour_quant = None
    for quant in range(20, -1, -1):
        if ise_bit_count(colour_count, quant) <= colour_bits:
            colour_quant = quant
            break
    if colour_quant is None or colour_quant < 4:
        return {'kind': 'error', 'why': 'too few colour bits'}

    colour_raw = ise_decode(block >> colour_start, colour_count, colour_quant)
    weight_raw = ise_decode(_reverse128(block), weight_count, weight_quant)
    return {
        'kind': 'normal', 'width': width, 'height': height, 'dual': dual, 'ccs': ccs,
        'weight_quant': weight_quant, 'weight_bits': weight_bits, 'partitions': partitions,
        'seed': seed, 'modes': modes, 'colour_quant': colour_quant,
        'colour_raw': colour_raw, 'weight_raw': weight_raw, 'block_mode': mode,
    }


# DECODED BLOCK RECORD
def _record_config(rnum=0, seed_low=0, partitions=1, width=0, height=0, dual=0, ccs=0,
                   hdr_colour=0, hdr_alpha=0, void=0, error=0, profile=0):
    return (rnum | (seed_low << 32) | ((partitions - 1) << 34) | (width << 36) | (height << 40)
            | (dual << 44) | (ccs << 45) | (hdr_colour << 47) | (hdr_alpha << 51)
            | (void << 55) | (error << 56) | (profile << 57))


def _endpoint_bits(partition, endpoint, channel):
    return ((partition * 2 + endpoint) * 4 + channel) * 16


def decode_record(block, footprint, profile_hdr):
    fields = parse_block(block, footprint, profile_hdr)
    profile = int(bool(profile_hdr))
    if fields['kind'] == 'error':
        return _record_config(error=1, profile=profile) << 960
    if fields['kind'] == 'void':
        endpoints = 0
        for endpoint in range(2):
            for channel in range(4):
                endpoints |= fields['colour'][channel] << _endpoint_bits(0, endpoint, channel)
        hdr = fields['hdr']
        return endpoints | (_record_config(hdr_colour=hdr, hdr_alpha=hdr, void=1,
                                           profile=profile) << 960)

    endpoints = 0
    hdr_colour = 0
    hdr_alpha = 0
    values = [COLOUR_UNQUANT[fields['colour_quant']][v] for v in fields['colour_raw']]
    pos = 0
    for partition, mode in enumerate(fields['modes']):
        count = ((mode >> 2) + 1) * 2
        pair = decode_endpoints(mode, values[pos:pos + count])
        pos += count
        colour_is_hdr = mode in HDR_MODES
        alpha_is_hdr = mode in HDR_ALPHA_MODES
        hdr_colour |= colour_is_hdr << partition
        hdr_alpha |= alpha_is_hdr << partition
        for endpoint in range(2):
            for channel in range(4):
                value = pair[endpoint][channel]
                is_hdr = alpha_is_hdr if channel == 3 else colour_is_hdr
                stored = (value << 4) if is_hdr else (value << 8) | value
                endpoints |= stored << _endpoint_bits(partition, endpoint, channel)

    weights = 0
    table = WEIGHT_UNQUANT[fields['weight_quant']]
    for i, raw in enumerate(fields['weight_raw']):
        weights |= table[raw] << (7 * i)

    partitions = fields['partitions']
    rnum = partition_rnum(fields['seed'], partitions) if partitions > 1 else 0
    config = _record_config(rnum=rnum, seed_low=fields['seed'] & 3, partitions=partitions,
                            width=fields['width'], height=fields['height'],
                            dual=fields['dual'], ccs=fields['ccs'],
                            hdr_colour=hdr_colour, hdr_alpha=hdr_alpha, profile=profile)
    return endpoints | (weights << 512) | (config << 960)


def record_fields(record):
    config = record >> 960
    return {
        'rnum': config & 0xFFFFFFFF, 'seed_low': (config >> 32) & 3,
        'partitions': ((config >> 34) & 3) + 1, 'width': (config >> 36) & 0xF,
        'height': (config >> 40) & 0xF, 'dual': (config >> 44) & 1, 'ccs': (config >> 45) & 3,
        'hdr_colour': (config >> 47) & 0xF, 'hdr_alpha': (config >> 51) & 0xF,
        'void': (config >> 55) & 1, 'error': (config >> 56) & 1, 'profile': (config >> 57) & 1,
        'zero': config >> 58,
    }


# TEXEL OUTPUT
def unorm16_to_fp16(value):
    """UNORM16 to FP16 as value/65536 rounded towards zero, with 65535 giving 1.0."""
    if value == 0xFFFF:
        return 0x3C00
    if value < 4:
        return value << 8
    length = value.bit_length()
    if length >= 11:
        mantissa = (value >> (length - 11)) & 0x3FF
    else:
        mantissa = (value << (11 - length)) & 0x3FF
    return ((length - 2) << 10) | mantissa


def lns_to_fp16(value):
    exponent = value >> 11
    mantissa = value & 0x7FF
    if mantissa < 512:
        mantissa = 3 * mantissa
    elif mantissa >= 1536:
        mantissa = 5 * mantissa - 2048
    else:
        mantissa = 4 * mantissa - 512
    return min((exponent << 10) + (mantissa >> 3), 0x7BFF)


def infill_weights(record, x, y, footprint, fields):
    """Infilled weight of each plane at texel (x, y)."""
    block_width, block_height = footprint_size(footprint)
    width = fields['width']
    height = fields['height']
    planes = fields['dual'] + 1
    ds = (1024 + block_width // 2) // (block_width - 1)
    dt = (1024 + block_height // 2) // (block_height - 1)
    gs = (ds * x * (width - 1) + 32) >> 6
    gt = (dt * y * (height - 1) + 32) >> 6
    js, fs = gs >> 4, gs & 0xF
    jt, ft = gt >> 4, gt & 0xF
    base = js + jt * width
    w11 = (fs * ft + 8) >> 4
    w10 = ft - w11
    w01 = fs - w11
    w00 = 16 - fs - ft + w11
    weights_field = (record >> 512) & ((1 << 448) - 1)

    def weight(index):
        if index >= 64:
            return 0
        return (weights_field >> (7 * index)) & 0x7F

    result = []
    for plane in range(planes):
        p00 = weight((base) * planes + plane)
        p01 = weight((base + 1) * planes + plane)
        p10 = weight((base + width) * planes + plane)
        p11 = weight((base + width + 1) * planes + plane)
        result.append((p00 * w00 + p01 * w01 + p10 * w10 + p11 * w11 + 8) >> 4)
    return result


def texel(record, x, y, footprint, fmt):
    fields = record_fields(record)
    error = ERROR_FP16 if fmt else ERROR_UNORM8
    if fields['error']:
        return error

    if fields['void']:
        colour = [(record >> _endpoint_bits(0, 0, c)) & 0xFFFF for c in range(4)]
        if fields['hdr_colour'] & 1:
            if not fmt:
                return error
            channels = colour
        elif fmt:
            channels = [unorm16_to_fp16(c) for c in colour]
        else:
            channels = [c >> 8 for c in colour]
        return _pack(channels, fmt)

    block_width, block_height = footprint_size(footprint)
    partition = select_partition_rnum(fields['rnum'], fields['seed_low'], x, y,
                                      fields['partitions'], block_width * block_height < 31)
    hdr_colour = (fields['hdr_colour'] >> partition) & 1
    hdr_alpha = (fields['hdr_alpha'] >> partition) & 1
    if (hdr_colour or hdr_alpha) and not (fmt and fields['profile']):
        return error
    weights = infill_weights(record, x, y, footprint, fields)
    channels = []
    for channel in range(4):
        plane = 1 if fields['dual'] and channel == fields['ccs'] else 0
        weight = weights[plane]
        e0 = (record >> _endpoint_bits(partition, 0, channel)) & 0xFFFF
        e1 = (record >> _endpoint_bits(partition, 1, channel)) & 0xFFFF
        is_hdr = hdr_alpha if channel == 3 else hdr_colour
        value = (e0 * (64 - weight) + e1 * weight + 32) >> 6
        if is_hdr:
            channels.append(lns_to_fp16(value))
        elif fmt:
            channels.append(unorm16_to_fp16(value))
        else:
            channels.append(value >> 8)
    return _pack(channels, fmt)


def _pack(channels, fmt):
    width = 16 if fmt else 8
    result = 0
    for channel, value in enumerate(channels):
        result |= value << (width * channel)
    return result


def decode_texel(block, footprint, profile_hdr, x, y, fmt):
    return texel(decode_record(block, footprint, profile_hdr), x, y, footprint, fmt)


def decode_image(block, footprint, profile_hdr, fmt):
    width, height = footprint_size(footprint)
    record = decode_record(block, footprint, profile_hdr)
    return [[texel(record, x, y, footprint, fmt) for x in range(width)] for y in range(height)]


# SELF TEST
def _expect(name, got, want):
    if got != want:
        raise AssertionError('{}: got {}, expected {}'.format(
            name, hex(got) if isinstance(got, int) else got,
            hex(want) if isinstance(want, int) else want))


def _set_weights(block, values, bits):
    for i, value in enumerate(values):
        for b in range(bits):
            if (value >> b) & 1:
                block |= 1 << (127 - (i * bits + b))
    return block


def selftest():
    checks = 0

    # integer sequences and unquantization
    _expect('trit block 0xFF', TRIT_DECODE[0xFF], (2, 1, 2, 2, 2))
    _expect('trit block 0x00', TRIT_DECODE[0x00], (0, 0, 0, 0, 0))
    _expect('quint block 0x7F', QUINT_DECODE[0x7F], (1, 3, 4))
    _expect('colour range 6', COLOUR_UNQUANT[4], [0, 255, 51, 204, 102, 153])
    _expect('weight range 6', WEIGHT_UNQUANT[4], [0, 64, 12, 52, 25, 39])
    _expect('weight range 4', WEIGHT_UNQUANT[2], [0, 21, 43, 64])
    _expect('weight 14 of 16', WEIGHT_UNQUANT[8][14], 60)
    _expect('colour 30 of 80', COLOUR_UNQUANT[15][30], 116)
    _expect('colour 110 of 160', COLOUR_UNQUANT[18][110], 60)
    _expect('hash52 of zero', hash52(0), 0)
    checks += 10

    # block modes
    _expect('mode 0x42', decode_block_mode(0x42), (4, 4, 0, 2))
    _expect('mode 0xC2', decode_block_mode(0xC2), (5, 4, 0, 2))
    _expect('mode 0x51F', decode_block_mode(0x51F), (2, 2, 1, 5))
    _expect('mode 0x000', decode_block_mode(0x000), None)
    _expect('mode 0x1E0', decode_block_mode(0x1C0 | 0x40), None)
    checks += 5

    # 4x4 grid, four weight levels, luminance 0x10 to 0xF0
    block = 0x42 | (0 << 13) | (0x10 << 17) | (0xF0 << 25)
    weights = [0] * 16
    weights[0] = 3
    weights[5] = 1
    block = _set_weights(block, weights, 2)
    record = decode_record(block, 0, False)
    _expect('lum e0 red', record & 0xFFFF, 0x1010)
    _expect('lum e0 alpha', (record >> 48) & 0xFFFF, 0xFFFF)
    _expect('lum e1 green', (record >> 80) & 0xFFFF, 0xF0F0)
    _expect('lum weight 0', (record >> 512) & 0x7F, 64)
    _expect('lum weight 5', (record >> (512 + 35)) & 0x7F, 21)
    _expect('lum config', record >> 960, (4 << 36) | (4 << 40))
    _expect('lum (0,0) unorm8', decode_texel(block, 0, False, 0, 0, 0), 0xFFF0F0F0)
    _expect('lum (0,0) fp16', decode_texel(block, 0, False, 0, 0, 1), 0x3C003B873B873B87)
    _expect('lum (1,1) unorm8', decode_texel(block, 0, False, 1, 1, 0), 0xFF595959)
    _expect('lum (1,1) fp16', decode_texel(block, 0, True, 1, 1, 1), 0x3C00359D359D359D)
    _expect('lum (2,0) fp16', decode_texel(block, 0, False, 2, 0, 1), 0x3C002C042C042C04)
    checks += 11

    # error blocks
    error_record = 1 << (960 + 56)
    hdr_profile = 1 << (960 + 57)
    _expect('16 weight bits', decode_record(0x41 | (0x10 << 17), 0, False), error_record)
    _expect('grid wider than 4x4', decode_record(block | 0x80, 0, False), error_record)
    _expect('grid 5x4 fits 5x4', decode_record(block | 0x80, 1, False) >> 960,
            (5 << 36) | (4 << 40))
    _expect('reserved mode', decode_record(block & ~0x7FF, 0, True), error_record | hdr_profile)
    _expect('error unorm8', decode_texel(0, 0, False, 0, 0, 0), 0xFFFF00FF)
    _expect('error fp16', decode_texel(0, 0, True, 3, 3, 1), 0x3C003C0000003C00)
    checks += 6

    # HDR luminance, large range, 0x400 to 0x800
    hdr_block = (block & ~(0xF << 13)) | (2 << 13)
    hdr_block = (hdr_block & ~(0xFFFF << 17)) | (0x40 << 17) | (0x80 << 25)
    record = decode_record(hdr_block, 0, True)
    _expect('hdr e0 red', record & 0xFFFF, 0x4000)
    _expect('hdr e1 alpha', (record >> 112) & 0xFFFF, 0x7800)
    _expect('hdr flags', (record >> (960 + 47)) & 0xFF, 0x11)
    _expect('hdr (0,0) fp16', decode_texel(hdr_block, 0, True, 0, 0, 1), 0x3C00400040004000)
    _expect('hdr (2,0) fp16', decode_texel(hdr_block, 0, True, 2, 0, 1), 0x3C00200020002000)
    _expect('hdr (0,0) unorm8', decode_texel(hdr_block, 0, True, 0, 0, 0), ERROR_UNORM8)
    _expect('hdr under LDR', decode_record(hdr_block, 0, False), record & ~hdr_profile)
    _expect('hdr under LDR fp16', decode_texel(hdr_block, 0, False, 2, 0, 1), ERROR_FP16)
    checks += 8

    # endpoints of two partitions in mode 9, as UNORM8 and FP16
    mode9_block = 0x171092a80a8762982025cddab26b2843
    _expect('mode 9 (1,0) unorm8', decode_texel(mode9_block, 0, False, 1, 0, 0), 0xFF5DE950)
    _expect('mode 9 (1,0) fp16', decode_texel(mode9_block, 0, False, 1, 0, 1),
            0x3C0035D13B4A350E)
    checks += 2

    # HDR and LDR partitions under LDR (modes 7, 7 and 0)
    mixed_block = 0x16c642d99e07bcee921a16aa9693b74d
    _expect('mixed config under LDR', decode_record(mixed_block, 0, False) >> (960 + 47),
            decode_record(mixed_block, 0, True) >> (960 + 47) & 0x3FF)
    _expect('mixed LDR partition fp16', decode_texel(mixed_block, 0, False, 0, 0, 1),
            0x3C00316930C73169)
    _expect('mixed LDR partition unorm8', decode_texel(mixed_block, 0, False, 0, 0, 0),
            decode_texel(mixed_block, 0, True, 0, 0, 0))
    _expect('mixed HDR partition fp16', decode_texel(mixed_block, 0, False, 3, 0, 1), ERROR_FP16)
    _expect('mixed HDR partition under HDR', decode_texel(mixed_block, 0, True, 3, 0, 1) !=
            ERROR_FP16, True)
    checks += 5

    # dual plane 2x2 grid, alpha on plane 1, RGBA direct
    dual_block = 0x51F | (12 << 13)
    for i, value in enumerate((0x00, 0xFF, 0x00, 0xFF, 0x00, 0xFF, 0xFF, 0x00)):
        dual_block |= value << (17 + 8 * i)
    dual_block |= 3 << 102
    dual_block = _set_weights(dual_block, [7, 0, 0, 0, 0, 0, 0, 0], 3)
    record = decode_record(dual_block, 0, False)
    _expect('dual config', record >> 960, (2 << 36) | (2 << 40) | (1 << 44) | (3 << 45))
    _expect('dual (0,0)', decode_texel(dual_block, 0, False, 0, 0, 0), 0xFFFFFFFF)
    _expect('dual (3,3)', decode_texel(dual_block, 0, False, 3, 3, 0), 0xFF000000)
    _expect('dual (1,0)', decode_texel(dual_block, 0, False, 1, 0, 0), 0xFFAFAFAF)
    checks += 4

    # partition patterns
    # These strings were taken from this model after it agreed with the
    # astc-encoder package on every partitioned block of the cross-check, so
    # they guard the hash and the small-block rule against later edits.
    patterns = [
        (1, 2, 0, '0110111011001100'),
        (8, 3, 4, '122220222000200000111111111111111111'),
        (1, 4, 13, '002333331122002333331122022333331122022333331122222333331122'
                   '222333330002222333330000222333330000222333330000222333330000'
                   '222333330000222333330000'),
    ]
    for seed, count, footprint, want in patterns:
        width, height = footprint_size(footprint)
        got = ''.join(str(select_partition(seed, x, y, count, width * height))
                      for y in range(height) for x in range(width))
        _expect('partitions of seed {} count {}'.format(seed, count), got, want)
    checks += 3

    # void extent
    void = 0x1FC | (3 << 10) | (((1 << 52) - 1) << 12)
    void |= 0xFFFF << 64 | 0x8000 << 80 | 0x0000 << 96 | 0x1234 << 112
    _expect('void unorm8', decode_texel(void, 4, False, 2, 3, 0), 0x120080FF)
    _expect('void fp16', decode_texel(void, 4, True, 5, 5, 1), 0x2C8D000038003C00)
    _expect('void config', decode_record(void, 4, False) >> 960, 1 << 55)
    _expect('hdr void under LDR', decode_record(void | 0x200, 4, False), error_record)
    _expect('hdr void fp16', decode_texel(void | 0x200, 4, True, 0, 0, 1), 0x123400008000FFFF)
    _expect('hdr void unorm8', decode_texel(void | 0x200, 4, True, 0, 0, 0), ERROR_UNORM8)
    _expect('void bad extent', decode_record(void & ~(1 << 12 + 13), 4, True),
            error_record | hdr_profile)
    checks += 7

    print('astc self test passed, {} checks'.format(checks))


if __name__ == '__main__':
    if '--selftest' in sys.argv:
        selftest()
    else:
        sys.exit('usage: python3 -m model.astc --selftest')
