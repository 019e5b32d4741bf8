#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py  Stimulus and expected frames for the SW region test
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
PACKAGE = os.path.join(ROOT, "rtl", "sfft_pkg.sv")
sys.path.insert(0, os.path.join(ROOT, "model"))

import sorata_model as model

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


# ============================================================================
# Beat packing
# ============================================================================

def sample_beats(samples):
    samples = np.asarray(samples, dtype=np.int64) & 0xFFFF
    beats = []
    for first in range(0, len(samples), 8):
        value = 0
        for lane in range(8):
            value |= int(samples[first + lane]) << (16 * lane)
        beats.append(value)
    return beats


def tone_beats(tones):
    real = np.asarray(np.real(tones), dtype=np.int64) & 0xFFFF
    imag = np.asarray(np.imag(tones), dtype=np.int64) & 0xFFFF
    beats = []
    for first in range(0, len(real), 4):
        value = 0
        for lane in range(4):
            word = int(real[first + lane]) | (int(imag[first + lane]) << 16)
            value |= word << (32 * lane)
        beats.append(value)
    return beats


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# ============================================================================
# Frames
# ============================================================================

def noise_samples(rng, points):
    return rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, 2 * points)


def noise_tones(rng, points):
    real = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, points)
    imag = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, points)
    return real + 1j * imag


def peak(values):
    return max(np.max(np.abs(np.real(values))), np.max(np.abs(np.imag(values))))


# Smallest output scale that leaves the frame unsaturated
def fitting_scale(buffer, drain):
    for scale in range(32):
        if peak(drain(buffer, scale)) < SAMPLE_MAX:
            return scale
    raise ValueError("no scale fits")


def package_width():
    with open(PACKAGE) as handle:
        match = re.search(r"PRODUCT_W\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


def scenario(out, name, rng, table, width, first_points, later_points):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)

    rx_frames = [noise_samples(rng, first_points)]
    rx_frames += [noise_samples(rng, later_points) for _ in range(2)]
    tx_frames = [noise_tones(rng, later_points) for _ in range(2)]

    # Scales before and after the configuration change. In the config case
    # they differ, so that a frame drained with the wrong scale shows.
    rx_buffers = [model.receive(rx_frames[0], first_points, 0, table, width)[1],
                  model.receive(rx_frames[1], later_points, 0, table, width)[1]]
    tx_buffers = [model.transmit(frame, later_points, 0, table, width)[1] for frame in tx_frames]
    rx_scale_first = fitting_scale(rx_buffers[0], model.drain_tones)
    rx_scale_later = fitting_scale(rx_buffers[1], model.drain_tones)
    tx_scale_later = max(fitting_scale(buffer, model.drain_samples) for buffer in tx_buffers)
    if first_points == later_points:
        rx_scale_first = max(rx_scale_first, rx_scale_later)
        rx_scale_later = rx_scale_first
        tx_scale_first = tx_scale_later
    else:
        rx_scale_first += int(rx_scale_first == rx_scale_later)
        tx_scale_first = tx_scale_later + 3

    rx_tone = []
    rx_tone += tone_beats(model.drain_tones(rx_buffers[0], rx_scale_first))
    rx_tone += tone_beats(model.drain_tones(rx_buffers[1], rx_scale_later))
    tx_samp = []
    for buffer in tx_buffers:
        tx_samp += sample_beats(model.drain_samples(buffer, tx_scale_later))

    write_hex(os.path.join(folder, "rx_samp.hex"), [b for f in rx_frames for b in sample_beats(f)], 32)
    write_hex(os.path.join(folder, "tx_tone.hex"), [b for f in tx_frames for b in tone_beats(f)], 32)
    write_hex(os.path.join(folder, "rx_tone.hex"), rx_tone, 32)
    write_hex(os.path.join(folder, "tx_samp.hex"), tx_samp, 32)
    write_hex(os.path.join(folder, "twiddle.hex"), table, 8)

    # Configuration before the first slot and the one sent during it
    params = [
        int(first_points == 2048), rx_scale_first, tx_scale_first,
        int(later_points == 2048), rx_scale_later, tx_scale_later,
        len(rx_tone), len(tx_samp),
    ]
    write_hex(os.path.join(folder, "params.hex"), params, 8)
    print("%-7s rx_tone %d beats, tx_samp %d beats, scales %d/%d then %d/%d"
          % (name, len(rx_tone), len(tx_samp), rx_scale_first, tx_scale_first,
             rx_scale_later, tx_scale_later))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    table = model.twiddle_table()
    width = package_width()
    scenario(args.out, "frames", rng, table, width, 4096, 4096)
    scenario(args.out, "config", rng, table, width, 4096, 2048)
    return 0


if __name__ == "__main__":
    sys.exit(main())
