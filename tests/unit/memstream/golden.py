#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# golden.py  Reference vectors for the memory and stream unit tests
# ----------------------------------------------------------------------------
"""Write $readmemh vector files for the memory and stream testbenches.

The conversions and the bank map follow the design specification, sections
on the sample word and on addressing. Usage: golden.py OUTPUT_DIR [SEED]
"""

import os
import random
import sys


# ============================================================================
# Sample word
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def redundant_sign_bits(value, bits):
    sign = (value >> (bits - 1)) & 1
    count = 0
    for position in range(bits - 2, -1, -1):
        if (value >> position) & 1 != sign:
            break
        count += 1
    return count


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def parity(word):
    return bin(word & 0x7FFFFFFF).count("1") & 1


def pack(real, imag):
    headroom = min(redundant_sign_bits(real, 16), redundant_sign_bits(imag, 16))
    exponent = 3 - min(headroom, 3)
    rounding = (1 << (exponent - 1)) if exponent > 0 else 0
    mantissas = [saturate((x + rounding) >> exponent, 13) for x in (real, imag)]
    word = (mantissas[0] & 0x1FFF) | ((mantissas[1] & 0x1FFF) << 13) | (exponent << 26)
    return word | (parity(word) << 31)


def unpack(word, scale):
    exponent = (word >> 26) & 0x1F
    shift = exponent - scale
    result = []
    for mantissa in (signed(word, 13), signed(word >> 13, 13)):
        if shift >= 0:
            result.append(saturate(mantissa << shift, 16))
        else:
            result.append(saturate((mantissa + (1 << (-shift - 1))) >> -shift, 16))
    return result


# ============================================================================
# Addressing
# ============================================================================

def digits(value, count):
    return [(value >> (2 * position)) & 3 for position in range(count)]


def reverse_digits(value, count):
    result = 0
    for digit in digits(value, count):
        result = (result << 2) | digit
    return result


def word_address(index, profile, reversed_order):
    if not reversed_order:
        return index
    if profile == 0:
        return reverse_digits(index, 6)
    return ((index & 1) << 10) | reverse_digits(index >> 1, 5)


def bank_of(address, profile):
    if profile == 0:
        return sum(digits(address, 6)) % 4
    return (sum(digits(address & 0x3FF, 5)) + 2 * ((address >> 10) & 1)) % 4


def frame_words(profile):
    return 4096 if profile == 0 else 2048


# ============================================================================
# Vector files
# ============================================================================

def random_sample(generator):
    bits = generator.choice([3, 8, 12, 13, 14, 15, 16])
    return generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def pack_vectors(generator):
    corners = [0, 1, -1, 4095, -4096, 4096, -4097, 8191, -8192, 8192, -8193,
               16383, -16384, 16384, 32763, 32764, 32767, -32768, -32765, -32764]
    pairs = [(real, imag) for real in corners for imag in corners]
    pairs += [(random_sample(generator), random_sample(generator)) for _ in range(20000)]
    return ["%04x%04x%08x" % (real & 0xFFFF, imag & 0xFFFF, pack(real, imag)) for real, imag in pairs]


def unpack_vectors(generator):
    lines = []
    mantissas = [0, 1, -1, 4095, -4096, 2048, -2048, 3, -3]
    for exponent in range(32):
        for scale in range(32):
            for real in mantissas:
                imag = generator.randrange(-4096, 4096)
                word = (real & 0x1FFF) | ((imag & 0x1FFF) << 13) | (exponent << 26)
                word |= generator.randrange(2) << 31
                out_real, out_imag = unpack(word, scale)
                lines.append("%08x%02x%04x%04x" % (word, scale, out_real & 0xFFFF, out_imag & 0xFFFF))
    return lines


def address_vectors():
    lines = []
    for profile in (0, 1):
        for reversed_order in (0, 1):
            for index in range(frame_words(profile)):
                address = word_address(index, profile, reversed_order)
                lines.append("%x%x%03x%x%03x" % (profile, reversed_order, index,
                                                  bank_of(address, profile), address >> 2))
    return lines


def stream_vectors(generator, profile, scale):
    words = frame_words(profile)
    samples = []
    for _ in range(words):
        magnitude = generator.choice([4, 10, 13, 14, 15, 16])
        samples.append([generator.randrange(-(1 << (magnitude - 1)), 1 << (magnitude - 1)) for _ in range(2)])
    stored = [pack(real, imag) for real, imag in samples]
    beats_in = []
    beats_out = []
    for beat in range(words // 4):
        value_in = 0
        value_out = 0
        for lane in range(4):
            real, imag = samples[4 * beat + lane]
            value_in |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * lane)
            out_real, out_imag = unpack(stored[word_address(4 * beat + lane, profile, 1)], scale)
            value_out |= ((out_real & 0xFFFF) | ((out_imag & 0xFFFF) << 16)) << (32 * lane)
        beats_in.append("%032x" % value_in)
        beats_out.append("%032x" % value_out)
    return beats_in, beats_out


def main():
    output = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)
    os.makedirs(output, exist_ok=True)

    write_lines(os.path.join(output, "pack.hex"), pack_vectors(generator))
    write_lines(os.path.join(output, "unpack.hex"), unpack_vectors(generator))
    write_lines(os.path.join(output, "frame_addr.hex"), address_vectors())

    # Frames 0 and 1 use the 4096-point profile, frame 2 the 2048-point one
    for frame, (profile, scale) in enumerate([(0, 0), (0, 3), (1, 5)]):
        beats_in, beats_out = stream_vectors(generator, profile, scale)
        write_lines(os.path.join(output, "frame%d_in.hex" % frame), beats_in)
        write_lines(os.path.join(output, "frame%d_out.hex" % frame), beats_out)


if __name__ == "__main__":
    main()
