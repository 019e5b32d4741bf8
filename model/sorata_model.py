#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sorata_model.py  Bit-exact reference model of the transform path
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule as sched

PRODUCT_W_DEFAULT = 16
MANTISSA_MIN      = -4096
MANTISSA_MAX      = 4095
SAMPLE_MIN        = -32768
SAMPLE_MAX        = 32767


# ============================================================================
# Integer arithmetic
# ============================================================================

def as_array(value):
    return np.asarray(value, dtype=np.int64)


def sign_bits(value, width):
    # Redundant sign bits of value in width bits: leading bits equal to the
    # sign bit, minus one
    value = as_array(value)
    magnitude = np.where(value < 0, ~value, value)
    length = np.zeros_like(magnitude)
    for bit in range(width):
        length = np.where((magnitude >> bit) != 0, bit + 1, length)
    return width - 1 - length


def fits(value, width):
    value = as_array(value)
    return bool(np.all((value >= -(1 << (width - 1))) & (value < (1 << (width - 1)))))


def round_shift(value, shift):
    value = as_array(value)
    shift = as_array(shift)
    bias = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return (value + bias) >> shift


def saturate(value, low, high):
    return np.clip(as_array(value), low, high)


# ============================================================================
# Sample word
# ============================================================================

def parity_of(word):
    word = np.asarray(word, dtype=np.uint64) & 0x7FFFFFFF
    parity = np.zeros_like(word)
    for bit in range(31):
        parity ^= (word >> np.uint64(bit)) & np.uint64(1)
    return parity


def pack_word(real, imag, exponent):
    real = as_array(real) & 0x1FFF
    imag = as_array(imag) & 0x1FFF
    exponent = as_array(exponent) & 0x1F
    body = (real | (imag << 13) | (exponent << 26)).astype(np.uint64)
    return (body | (parity_of(body) << np.uint64(31))).astype(np.uint32)


def unpack_word(word):
    word = np.asarray(word, dtype=np.int64) & 0xFFFFFFFF
    real = word & 0x1FFF
    imag = (word >> 13) & 0x1FFF
    real = np.where(real >= 4096, real - 8192, real)
    imag = np.where(imag >= 4096, imag - 8192, imag)
    exponent = (word >> 26) & 0x1F
    return real, imag, exponent


def parity_ok(word):
    word = np.asarray(word, dtype=np.uint64)
    return (word >> np.uint64(31)) == parity_of(word)


def word_value(word):
    real, imag, exponent = unpack_word(word)
    scale = np.ldexp(1.0, exponent.astype(np.int32))
    return (real + 1j * imag) * scale


# ============================================================================
# Stream converters
# ============================================================================

def fixed_to_float(real, imag):
    real = as_array(real)
    imag = as_array(imag)
    spare = np.minimum(sign_bits(real, 16), sign_bits(imag, 16))
    exponent = 3 - np.minimum(spare, 3)
    real_m = saturate(round_shift(real, exponent), MANTISSA_MIN, MANTISSA_MAX)
    imag_m = saturate(round_shift(imag, exponent), MANTISSA_MIN, MANTISSA_MAX)
    return pack_word(real_m, imag_m, exponent)


def mantissa_to_fixed(mantissa, exponent, scale):
    mantissa = as_array(mantissa)
    shift = as_array(exponent) - scale
    left = np.where(shift >= 0, mantissa << np.maximum(shift, 0), 0)
    right = round_shift(mantissa, np.maximum(-shift, 0))
    return saturate(np.where(shift >= 0, left, right), SAMPLE_MIN, SAMPLE_MAX)


def float_to_fixed(word, scale):
    real, imag, exponent = unpack_word(word)
    return mantissa_to_fixed(real, exponent, scale), mantissa_to_fixed(imag, exponent, scale)


# ============================================================================
# Twiddles
# ============================================================================

def twiddle_table():
    # Octant word t holds angle t + 1 of the 8192-point circle
    words = []
    for address in range(1024):
        theta = 2.0 * math.pi * (address + 1) / 8192.0
        cosine = min(32767, math.floor(32768.0 * math.cos(theta) + 0.5))
        sine = math.floor(32768.0 * math.sin(theta) + 0.5)
        words.append((cosine & 0xFFFF) | ((sine & 0xFFFF) << 16))
    return np.array(words, dtype=np.uint32)


def table_pair(word):
    word = np.asarray(word, dtype=np.int64)
    cosine = word & 0xFFFF
    sine = (word >> 16) & 0xFFFF
    cosine = np.where(cosine >= 32768, cosine - 65536, cosine)
    sine = np.where(sine >= 32768, sine - 65536, sine)
    return cosine, sine


UNIT_PAIRS = {0: (1, 0), 2: (0, 1), 4: (-1, 0), 6: (0, -1)}


def fold(angle, table, broken=False):
    # Returns (C, S, unit) arrays; unit twiddles carry C, S in {-1, 0, 1}
    angle = as_array(angle) & 8191
    octant = angle >> 10
    offset = angle & 1023
    odd = (octant & 1) == 1
    position = np.where(odd, (1023 if broken else 1024) - offset, offset)
    unit = position == 0
    cosine, sine = table_pair(table[table_address(len(table), np.maximum(position - 1, 0))])
    swap = (octant == 1) | (octant == 2) | (octant == 5) | (octant == 6)
    first = np.where(swap, sine, cosine)
    second = np.where(swap, cosine, sine)
    negate_c = (octant == 2) | (octant == 3) | (octant == 4) | (octant == 5)
    negate_s = (octant == 4) | (octant == 5) | (octant == 6) | (octant == 7)
    big_c = np.where(negate_c, -first, first)
    big_s = np.where(negate_s, -second, second)
    unit_c = np.select([octant == 0, octant == 4], [1, -1], 0)
    unit_s = np.select([octant == 2, octant == 6], [1, -1], 0)
    big_c = np.where(unit, unit_c, big_c)
    big_s = np.where(unit, unit_s, big_s)
    return big_c, big_s, unit


def product_round(value):
    return (as_array(value) + (1 << 14)) >> 15


def twiddle_multiply(real, imag, angle, inverse, table):
    cosine, sine, unit = fold(angle, table)
    sine_w = sine if inverse else -sine
    out_r = product_round(real * cosine) - product_round(imag * sine_w)
    out_i = product_round(real * sine_w) + product_round(imag * cosine)
    exact_r = real * cosine - imag * sine_w
    exact_i = real * sine_w + imag * cosine
    return np.where(unit, exact_r, out_r), np.where(unit, exact_i, out_i)


# ============================================================================
# Parts
# ============================================================================

WINDOW_WORDS = 1024


@dataclass(frozen=True)
class Part:
    name:          str
    ident:         int
    profile_fixed: object
    profiles:      tuple
    table_words:   int
    bank_words:    int
    bist_words:    int

    @property
    def ctrl_reset(self):
        return ctrl_read(self, 0)


# The full part as of release 3.1, and the 2K part, which runs the
# 2048-point profile alone on 512-word banks and tables
FULL    = Part("full", 0x5F0F3101, None, (4096, 2048), 1024, 1024, 1024)
PART_2K = Part("2k",   0x5F0F1002, 1,    (2048,),      512,  512,  512)
PARTS   = {part.name: part for part in (FULL, PART_2K)}


def table_address(words, index):
    # A 512-word table holds the odd octant words at t[9:1], which are all
    # that the 2048-point profile reads
    index = np.asarray(index)
    return index if words == WINDOW_WORDS else index >> 1


def window_write(part, table, index, word, enable=False, running=False):
    # One TWIDDLE write at word index; returns the bus response
    if enable or running:
        return "ERROR"
    if part.table_words == WINDOW_WORDS:
        table[index] = word
    elif index & 1:
        table[index >> 1] = word
    return "OKAY"


def load_table(part, octant):
    # The firmware driver's load, every octant word in order
    table = np.zeros(part.table_words, dtype=np.uint32)
    for index in range(WINDOW_WORDS):
        window_write(part, table, index, int(octant[index]))
    return table


def ctrl_read(part, written):
    value = written & 0x7
    if part.profile_fixed is not None:
        value = (value & ~0x2) | (part.profile_fixed << 1)
    return value


# ============================================================================
# Butterfly and normalize
# ============================================================================

def align(mantissa, exponent, top, guard):
    return (as_array(mantissa) << guard) >> (as_array(top) - as_array(exponent))


def normalize(real, imag, base, width):
    # Round a P+2 bit complex result to a word; base = emax - G
    real = as_array(real)
    imag = as_array(imag)
    base = as_array(base)
    if not (fits(real, width + 2) and fits(imag, width + 2)):
        raise OverflowError("result exceeds PRODUCT_W + 2 bits")
    spare = np.minimum(sign_bits(real, width + 2), sign_bits(imag, width + 2))
    shift0 = np.maximum(0, width - 11 - spare)
    exponent = base + shift0
    shift = np.where(exponent < 0, -base, shift0)
    exponent = np.maximum(exponent, 0)
    # Exponent overflow keeps the value and lets the mantissas saturate
    shift = np.where(exponent > 31, 31 - base, shift)
    exponent = np.minimum(exponent, 31)
    real_m = saturate(round_shift(real, shift), MANTISSA_MIN, MANTISSA_MAX)
    imag_m = saturate(round_shift(imag, shift), MANTISSA_MIN, MANTISSA_MAX)
    return pack_word(real_m, imag_m, exponent)


def radix4(words, angles, inverse, table, width):
    # words: (n, 4) uint32, angles: (n, 3); returns (n, 4) words
    guard = width - 14
    real, imag, exponent = unpack_word(words)
    top = exponent.max(axis=1, keepdims=True)
    a_r = align(real, exponent, top, guard)
    a_i = align(imag, exponent, top, guard)
    t0_r, t0_i = a_r[:, 0] + a_r[:, 2], a_i[:, 0] + a_i[:, 2]
    t1_r, t1_i = a_r[:, 0] - a_r[:, 2], a_i[:, 0] - a_i[:, 2]
    t2_r, t2_i = a_r[:, 1] + a_r[:, 3], a_i[:, 1] + a_i[:, 3]
    t3_r, t3_i = a_r[:, 1] - a_r[:, 3], a_i[:, 1] - a_i[:, 3]
    sign = 1 if inverse else -1
    # y1 = t1 + sign * j * t3, y3 = t1 - sign * j * t3
    outputs = [
        (t0_r + t2_r, t0_i + t2_i),
        (t1_r - sign * t3_i, t1_i + sign * t3_r),
        (t0_r - t2_r, t0_i - t2_i),
        (t1_r + sign * t3_i, t1_i - sign * t3_r),
    ]
    base = top[:, 0] - guard
    result = np.zeros(words.shape, dtype=np.uint32)
    for lane, (out_r, out_i) in enumerate(outputs):
        if lane:
            out_r, out_i = twiddle_multiply(out_r, out_i, angles[:, lane - 1], inverse, table)
        result[:, lane] = normalize(out_r, out_i, base, width)
    return result


def radix2(words, angles, inverse, table, width):
    # words: (n, 2) of one butterfly, angles: (n,)
    guard = width - 14
    real, imag, exponent = unpack_word(words)
    top = exponent.max(axis=1, keepdims=True)
    a_r = align(real, exponent, top, guard)
    a_i = align(imag, exponent, top, guard)
    sum_r, sum_i = a_r[:, 0] + a_r[:, 1], a_i[:, 0] + a_i[:, 1]
    diff_r, diff_i = a_r[:, 0] - a_r[:, 1], a_i[:, 0] - a_i[:, 1]
    diff_r, diff_i = twiddle_multiply(diff_r, diff_i, angles, inverse, table)
    base = top[:, 0] - guard
    result = np.zeros(words.shape, dtype=np.uint32)
    result[:, 0] = normalize(sum_r, sum_i, base, width)
    result[:, 1] = normalize(diff_r, diff_i, base, width)
    return result


def split(words, angles, inverse, table, width, dup, pack):
    # words: (n, 2) with lane 1 ignored where dup; returns (n, 2), lane 1 of
    # a dup operation is not written
    guard = width - 14
    words = np.array(words, dtype=np.uint32)
    words[:, 1] = np.where(dup, words[:, 0], words[:, 1])
    real, imag, exponent = unpack_word(words)
    unpack = pack & inverse
    # Inverse k = 0: (DC, Nyquist) word becomes (DC, 0) and (Nyquist, 0)
    real = np.where(unpack[:, None], np.stack([real[:, 0], imag[:, 0]], axis=1), real)
    imag = np.where(unpack[:, None], 0, imag)
    top = exponent.max(axis=1, keepdims=True)
    a_r = align(real, exponent, top, guard)
    a_i = align(imag, exponent, top, guard)
    even_r, even_i = a_r[:, 0] + a_r[:, 1], a_i[:, 0] - a_i[:, 1]
    diff_r, diff_i = a_r[:, 0] - a_r[:, 1], a_i[:, 0] + a_i[:, 1]
    prod_r, prod_i = twiddle_multiply(diff_r, diff_i, angles, inverse, table)
    low_r, low_i = even_r + prod_r, even_i + prod_i
    high_r, high_i = even_r - prod_r, -(even_i - prod_i)
    # Forward k = 0: DC in the real part, Nyquist in the imaginary part
    packed = pack & (not inverse)
    low_i = np.where(packed, high_r, low_i)
    base = top[:, 0] - guard
    result = np.zeros(words.shape, dtype=np.uint32)
    result[:, 0] = normalize(low_r, low_i, base, width)
    result[:, 1] = normalize(high_r, high_i, base, width)
    return result


# ============================================================================
# Buffer and transform
# ============================================================================

class Buffer:
    def __init__(self, points, rows=1024):
        self.points = points
        self.banks = np.zeros((sched.BANKS, rows), dtype=np.uint32)
        self.bank_table = np.array([sched.bank_of(points, a) for a in range(points)])

    def locate(self, address):
        address = np.asarray(address)
        return self.bank_table[address], address >> 2

    def write(self, addresses, words):
        banks, rows = self.locate(addresses)
        self.banks[banks, rows] = words

    def read(self, addresses):
        banks, rows = self.locate(addresses)
        return self.banks[banks, rows]


class Events:
    def __init__(self):
        self.parity_errors = 0


def run_operations(buffer, operations, inverse, table, width, counter):
    by_mode = {}
    for operation in operations:
        key = (operation.mode, operation.dup)
        by_mode.setdefault(key, []).append(operation)

    updates = []
    for (mode, dup), group in by_mode.items():
        if mode == sched.MODE_R4:
            addresses = np.array([[source[0] for source in op.sources] for op in group])
            angles = np.array([op.angle for op in group])
            words = buffer.read(addresses)
            counter.parity_errors += int(np.sum(~parity_ok(words)))
            updates.append((addresses, radix4(words, angles, inverse, table, width)))
        elif mode == sched.MODE_R2:
            addresses = np.array([[source[0] for source in op.sources] for op in group])
            angles = np.array([op.angle[0] for op in group])
            words = buffer.read(addresses)
            counter.parity_errors += int(np.sum(~parity_ok(words)))
            updates.append((addresses, radix2(words, angles, inverse, table, width)))
        else:
            first = np.array([op.sources[0][0] for op in group])
            if dup:
                second = first
            else:
                second = np.array([op.sources[1][0] for op in group])
            addresses = np.stack([first, second], axis=1)
            angles = np.array([op.angle[0] for op in group])
            pack = np.array([op.pack for op in group])
            words = buffer.read(addresses)
            checked = words[:, :1] if dup else words
            counter.parity_errors += int(np.sum(~parity_ok(checked)))
            dup_flags = np.full(len(group), dup)
            result = split(words, angles, inverse, table, width, dup_flags, pack)
            if dup:
                updates.append((addresses[:, :1], result[:, :1]))
            else:
                updates.append((addresses, result))
    for addresses, words in updates:
        buffer.write(addresses.ravel(), words.ravel())


def transform(buffer, inverse, table, width=PRODUCT_W_DEFAULT, counter=None):
    # Runs the address generator's schedule on the buffer in place
    if counter is None:
        counter = Events()
    points = buffer.points
    for name, cycles in sched.pass_list(points, inverse):
        records = [sched.bank_outputs(points, inverse, cycle) for cycle in cycles]
        for record in records:
            record.update(busy=1, done=0)
        operations = sched.decode(points, records)
        run_operations(buffer, operations, inverse, table, width, counter)
    return counter


# ============================================================================
# Frames
# ============================================================================

def fill_samples(buffer, samples):
    # Real samples in, z[n] = x[2n] + j x[2n+1] at address n
    samples = as_array(samples)
    words = fixed_to_float(samples[0::2], samples[1::2])
    buffer.write(np.arange(buffer.points), words)


def fill_tones(buffer, tones):
    # tones: complex integer array of points entries, tone 0 = (DC, Nyquist)
    tones = np.asarray(tones)
    words = fixed_to_float(tones.real.astype(np.int64), tones.imag.astype(np.int64))
    buffer.write(np.arange(buffer.points), words)


def drain_words(buffer):
    order = [sched.output_address(buffer.points, index) for index in range(buffer.points)]
    return buffer.read(np.array(order))


def drain_tones(buffer, scale):
    real, imag = float_to_fixed(drain_words(buffer), scale)
    return real + 1j * imag


def drain_samples(buffer, scale):
    real, imag = float_to_fixed(drain_words(buffer), scale)
    samples = np.zeros(2 * buffer.points, dtype=np.int64)
    samples[0::2] = real
    samples[1::2] = imag
    return samples


def receive(samples, points, scale, table, width=PRODUCT_W_DEFAULT, rows=1024):
    buffer = Buffer(points, rows)
    fill_samples(buffer, samples)
    transform(buffer, False, table, width)
    return drain_tones(buffer, scale), buffer


def transmit(tones, points, scale, table, width=PRODUCT_W_DEFAULT, rows=1024):
    buffer = Buffer(points, rows)
    fill_tones(buffer, tones)
    transform(buffer, True, table, width)
    return drain_samples(buffer, scale), buffer


# ============================================================================
# Floating-point cross-check
# ============================================================================

def reference_tones(samples):
    # Engine's forward scaling: 2 * DFT, tone 0 = (DC, Nyquist)
    spectrum = 2.0 * np.fft.rfft(np.asarray(samples, dtype=float))
    half = len(spectrum) - 1
    tones = spectrum[:half].copy()
    tones[0] = spectrum[0].real + 1j * spectrum[half].real
    return tones


def reference_samples(tones):
    # Engine's inverse scaling: unnormalized inverse DFT of the Hermitian
    # extension
    tones = np.asarray(tones, dtype=complex)
    half = len(tones)
    spectrum = np.zeros(half + 1, dtype=complex)
    spectrum[0] = tones[0].real
    spectrum[1:half] = tones[1:]
    spectrum[half] = tones[0].imag
    return np.fft.irfft(spectrum, 2 * half) * (2 * half)


def snr_db(reference, result):
    reference = np.asarray(reference)
    error = np.sum(np.abs(np.asarray(result) - reference) ** 2)
    if error == 0:
        return math.inf
    return 10.0 * math.log10(np.sum(np.abs(reference) ** 2) / error)


def drained_samples(buffer):
    values = word_value(drain_words(buffer))
    samples = np.empty(2 * buffer.points)
    samples[0::2] = values.real
    samples[1::2] = values.imag
    return samples


def cross_check(points, width, seed, limit=60.0, part=FULL):
    rng = np.random.default_rng(seed)
    octant = twiddle_table()
    table = octant if part.table_words == WINDOW_WORDS else load_table(part, octant)
    size = part.bank_words
    rows = []

    # Full-scale noise, both directions
    samples = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, 2 * points)
    _, buffer = receive(samples, points, 0, table, width, size)
    tones = word_value(drain_words(buffer))
    expected = reference_tones(samples)
    rows.append(("forward, noise", snr_db(expected, tones)))
    step = 2.0 ** unpack_word(drain_words(buffer)[:1])[2][0]
    tone0_error = np.abs(tones[0] - expected[0]) / step

    noise = (rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, points)
             + 1j * rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, points))
    _, buffer = transmit(noise, points, 0, table, width, size)
    rows.append(("inverse, noise", snr_db(reference_samples(noise), drained_samples(buffer))))

    # A part on its own table must give the full part's words
    exact = []
    if part is not FULL:
        for name, frame, run in (("forward", samples, receive), ("inverse", noise, transmit)):
            own = drain_words(run(frame, points, 0, table, width, size)[1])
            full = drain_words(run(frame, points, 0, octant, width)[1])
            exact.append(("%s, as the full part" % name, bool(np.array_equal(own, full))))

    # DC and Nyquist through tone 0, both directions
    index = np.arange(2 * points)
    for name, dc, nyquist in (("DC", 20000, 0), ("Nyquist", 0, 20000), ("DC and Nyquist", 9000, -7000)):
        signal = dc + nyquist * np.where(index % 2, -1, 1)
        _, buffer = receive(signal, points, 0, table, width, size)
        rows.append(("forward, " + name, snr_db(reference_tones(signal), word_value(drain_words(buffer)))))
        probe = np.zeros(points, dtype=complex)
        probe[0] = dc + 1j * nyquist
        _, buffer = transmit(probe, points, 0, table, width, size)
        rows.append(("inverse, " + name, snr_db(reference_samples(probe), drained_samples(buffer))))

    failures = 0
    for name, value in rows:
        verdict = "ok" if value >= limit else "FAIL"
        failures += value < limit
        print("  %-26s SNR %6.1f dB  %s" % (name, value, verdict))
    for name, equal in exact:
        failures += not equal
        print("  %-26s bit-exact    %s" % (name, "ok" if equal else "FAIL"))
    print("  %-26s %.1f LSB of its word" % ("forward noise, tone 0 error", tone0_error))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, nargs="*", default=[14, 16, 18])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--part", choices=sorted(PARTS), default=FULL.name,
                        help="full part, or the 2K part on its 512-word table and banks")
    args = parser.parse_args()
    part = PARTS[args.part]
    failures = 0
    for width in args.width:
        for points in part.profiles:
            print("PRODUCT_W %d, %d points" % (width, points))
            failures += cross_check(points, width, args.seed, part=part)
    print("cross-check %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
