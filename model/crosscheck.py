#!/usr/bin/env python3

import argparse
import random
import sys

from model import astc, blockgen

try:
    import astc_encoder
except ImportError:
    astc_encoder = None


def _context(footprint, hdr):
    block_width, block_height = astc.footprint_size(footprint)
    profile = astc_encoder.ASTCProfile.HDR if hdr else astc_encoder.ASTCProfile.LDR
    flags = astc_encoder.ASTCConfigFlags.DECOMPRESS_ONLY
    if not hdr:
        flags |= astc_encoder.ASTCConfigFlags.USE_DECODE_UNORM8
    config = astc_encoder.ASTCConfig(profile, block_width, block_height, 1,
                                     astc_encoder.ASTCQualityPreset.FASTEST, flags)
    return astc_encoder.ASTCContext(config, 1)


def _package_texels(context, block, footprint, fmt=1):
    block_width, block_height = astc.footprint_size(footprint)
    kind = astc_encoder.ASTCType.F16 if fmt else astc_encoder.ASTCType.U8
    size = 8 if fmt else 4
    image = astc_encoder.ASTCImage(kind, block_width, block_height, 1)
    data = context.decompress(block.to_bytes(16, 'little'), image,
                              astc_encoder.ASTCSwizzle()).data
    return [int.from_bytes(data[size * i:size * i + size], 'little')
            for i in range(block_width * block_height)]


def _model_texels(block, footprint, hdr, fmt=1):
    block_width, block_height = astc.footprint_size(footprint)
    record = astc.decode_record(block, footprint, hdr)
    return [astc.texel(record, i % block_width, i // block_width, footprint, fmt)
            for i in range(block_width * block_height)]


def _finite_positive(colour):
    return all(value < 0x7C00 for value in colour)


class Tally:
    def __init__(self):
        self.rows = {}
        self.failures = []
        self.modes = {}
        self.partitions = {}
        self.dual = 0

    def add(self, name, block, footprint, hdr, context):
        fields = astc.parse_block(block, footprint, hdr)
        if fields['kind'] == 'normal':
            group = name.split(' blocks')[0]
            for mode in set(fields['modes']):
                self.modes.setdefault(group, [0] * 16)[mode] += 1
            self.partitions[fields['partitions']] = self.partitions.get(fields['partitions'],
                                                                        0) + 1
            self.dual += fields['dual']
        self.compare(name, block, footprint, hdr, context, 1)
        if not hdr:
            self.compare(name + ', UNORM8', block, footprint, hdr, context, 0)

    def compare(self, name, block, footprint, hdr, context, fmt):
        ours = _model_texels(block, footprint, hdr, fmt)
        theirs = _package_texels(context, block, footprint, fmt)
        row = self.rows.setdefault(name, [0, 0])
        row[0] += 1
        if ours != theirs:
            row[1] += 1
            if len(self.failures) < 10:
                self.failures.append((name, footprint, hdr, block))


def random_blocks(tally, rng, count):
    for footprint in range(14):
        for hdr in (False, True):
            context = _context(footprint, hdr)
            for _ in range(count):
                block = blockgen.random_block(rng, footprint, hdr)
                tally.add('random {} blocks'.format('HDR' if hdr else 'LDR'),
                          block, footprint, hdr, context)
            for _ in range(count // 10):
                colour = [rng.getrandbits(16) for _ in range(4)]
                if hdr:
                    colour = [value & 0x7BFF for value in colour]
                block = blockgen.encode_void(colour, hdr)
                tally.add('void-extent blocks', block, footprint, hdr, context)


def raw_blocks(tally, rng, count):
    """Random 128-bit patterns, mostly error blocks.

    The package returns all-ones texels (an FP16 NaN) for an error block where
    the interface note asks for magenta, so for those only the classification
    is compared. HDR void-extent colours with the sign bit set or an exponent
    of 31 are counted apart, since the package rewrites such channels.
    """
    all_ones = (1 << 64) - 1
    for footprint in range(14):
        for hdr in (False, True):
            context = _context(footprint, hdr)
            for _ in range(count):
                block = rng.getrandbits(128)
                if rng.random() < 0.1:
                    block = (block & ~0xFFF) | 0xDFC | (int(hdr) << 9)
                fields = astc.parse_block(block, footprint, hdr)
                theirs = _package_texels(context, block, footprint)
                if fields['kind'] == 'normal' and not hdr and any(
                        mode in astc.HDR_MODES for mode in fields['modes']):
                    name = 'raw blocks, HDR modes under LDR'
                    agree = _model_texels(block, footprint, hdr) == theirs
                elif fields['kind'] == 'error':
                    name = 'raw blocks, error classification'
                    agree = all(value == all_ones for value in theirs)
                elif fields['kind'] == 'void' and fields['hdr'] and not _finite_positive(
                        fields['colour']):
                    name = 'raw HDR void extent, negative or non-finite'
                    agree = _model_texels(block, footprint, hdr) == theirs
                else:
                    name = 'raw blocks, normal and void extent'
                    agree = _model_texels(block, footprint, hdr) == theirs
                    if agree and all(value == all_ones for value in theirs):
                        agree = False
                row = tally.rows.setdefault(name, [0, 0])
                row[0] += 1
                if not agree:
                    row[1] += 1
                    if len(tally.failures) < 10 and not name.startswith('raw HDR void'):
                        tally.failures.append((name, footprint, hdr, block))


def encoded_images(tally, rng, images):
    for index in range(images):
        footprint = index % 14
        hdr = bool(index & 1)
        block_width, block_height = astc.footprint_size(footprint)
        width = block_width * 4
        height = block_height * 4
        profile = astc_encoder.ASTCProfile.HDR if hdr else astc_encoder.ASTCProfile.LDR
        config = astc_encoder.ASTCConfig(profile, block_width, block_height, 1,
                                         astc_encoder.ASTCQualityPreset.FAST, 0)
        encoder = astc_encoder.ASTCContext(config, 1)
        style = (index // 2) % 3
        if hdr:
            data = bytearray()
            scale = rng.choice((1.0, 8.0, 200.0))
            for _ in range(width * height):
                grey = rng.uniform(0.0, scale)
                texel = [grey] * 3 if style == 1 else [rng.uniform(0.0, scale) for _ in range(3)]
                texel.append(1.0 if style < 2 else rng.uniform(0.0, 4.0))
                for value in texel:
                    data += _float_to_half(value).to_bytes(2, 'little')
            image = astc_encoder.ASTCImage(astc_encoder.ASTCType.F16, width, height, 1,
                                           bytes(data))
        else:
            data = _smooth_ldr(rng, width, height)
            for texel in range(width * height):
                if style == 1:
                    data[4 * texel + 1] = data[4 * texel + 2] = data[4 * texel]
                if style < 2:
                    data[4 * texel + 3] = 255
            data = bytes(data)
            image = astc_encoder.ASTCImage(astc_encoder.ASTCType.U8, width, height, 1, data)
        compressed = encoder.compress(image, astc_encoder.ASTCSwizzle())
        context = _context(footprint, hdr)
        for offset in range(0, len(compressed), 16):
            block = int.from_bytes(compressed[offset:offset + 16], 'little')
            tally.add('encoded {} image blocks'.format('HDR' if hdr else 'LDR'),
                      block, footprint, hdr, context)


def _smooth_ldr(rng, width, height):
    corners = [[rng.randrange(256) for _ in range(4)] for _ in range(4)]
    data = []
    for y in range(height):
        for x in range(width):
            fx = x / max(width - 1, 1)
            fy = y / max(height - 1, 1)
            for channel in range(4):
                top = corners[0][channel] * (1 - fx) + corners[1][channel] * fx
                bottom = corners[2][channel] * (1 - fx) + corners[3][channel] * fx
                value = top * (1 - fy) + bottom * fy + rng.uniform(-20, 20)
                data.append(max(0, min(255, int(value))))
    return data


def _float_to_half(value):
    import struct
    return struct.unpack('<H', struct.pack('<e', value))[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--blocks', type=int, default=400)
    parser.add_argument('--images', type=int, default=84)
    parser.add_argument('--raw', type=int, default=2000)
    parser.add_argument('--seed', type=int, default=2026)
    args = parser.parse_args()
    if astc_encoder is None:
        sys.exit('crosscheck: the astc_encoder package is not installed')
    rng = random.Random(args.seed)
    tally = Tally()
    random_blocks(tally, rng, args.blocks)
    encoded_images(tally, rng, args.images)
    raw_blocks(tally, rng, args.raw)
    failed = 0
    for name, (total, bad) in sorted(tally.rows.items()):
        print('{:44s} {:6d} blocks {:6d} agree {:6d} differ'.format(name, total, total - bad,
                                                                     bad))
        if not name.startswith('raw HDR void'):
            failed += bad
    for group, counts in sorted(tally.modes.items()):
        print('{}: blocks by endpoint mode 0..15: {}'.format(group, ' '.join(map(str, counts))))
    print('normal blocks by partition count: {}, dual plane: {}'.format(
        ' '.join('{}:{}'.format(k, v) for k, v in sorted(tally.partitions.items())), tally.dual))
    for name, footprint, hdr, block in tally.failures:
        print('differs: {} footprint {} hdr {} block {:032x}'.format(name, footprint, int(hdr),
                                                                    block))
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
