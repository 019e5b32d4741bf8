#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Testbench stimulus and expected frames from the model
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sorata_model as model

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE   = os.path.join(ROOT, "rtl", "sfft_pkg.sv")
OUTPUT    = os.path.join(ROOT, "tests", "cases")
SEED      = 7301
SEED_2K   = 7302
PREFIX_2K = "fft2k_"
COMMAND   = "python3 model/gen_cases.py"

RECEIVE   = 0
TRANSMIT  = 1


def package_width():
    with open(PACKAGE) as handle:
        match = re.search(r"PRODUCT_W\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


# ============================================================================
# Beats
# ============================================================================

def sample_beats(samples):
    samples = np.asarray(samples, dtype=np.int64) & 0xFFFF
    beats = []
    for start in range(0, len(samples), 8):
        value = 0
        for lane in range(8):
            value |= int(samples[start + lane]) << (16 * lane)
        beats.append(value)
    return beats


def tone_beats(tones):
    real = np.asarray(tones.real, dtype=np.int64) & 0xFFFF
    imag = np.asarray(tones.imag, dtype=np.int64) & 0xFFFF
    beats = []
    for start in range(0, len(real), 4):
        value = 0
        for lane in range(4):
            word = int(real[start + lane]) | (int(imag[start + lane]) << 16)
            value |= word << (32 * lane)
        beats.append(value)
    return beats


# ============================================================================
# Stimulus
# ============================================================================

def noise_samples(rng, points):
    return rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, 2 * points)


def noise_tones(rng, points):
    return (rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, points)
            + 1j * rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, points))


def tone_samples(points):
    # DC, Nyquist and cosines at bins 1, M/2 - 1, M/2 and M/2 + 1
    length = 2 * points
    index = np.arange(length)
    signal = 1500.0 + 1200.0 * np.where(index % 2, -1.0, 1.0)
    for number, bin_index in enumerate((1, points // 2 - 1, points // 2, points // 2 + 1)):
        phase = 0.4 * number
        signal += 2500.0 * np.cos(2.0 * np.pi * bin_index * index / length + phase)
    return np.round(signal).astype(np.int64)


def impulse_samples(points, position, amplitude):
    samples = np.zeros(2 * points, dtype=np.int64)
    samples[position] = amplitude
    return samples


def special_tones(points):
    tones = np.zeros(points, dtype=complex)
    tones[0] = 12000 - 9000j
    tones[1] = 20000 + 5000j
    tones[points // 2 - 1] = -15000 + 11000j
    tones[points // 2] = 32767 - 32768j
    tones[points // 2 + 1] = -7000 - 21000j
    return tones


def flat_tones(points, amplitude):
    # Impulse at sample 0 of the real signal
    return np.full(points, amplitude + 1j * amplitude, dtype=complex)


# ============================================================================
# Scenarios
# ============================================================================

class Scenario:
    def __init__(self, name, width, table, rows=1024, seed=SEED):
        self.name = name
        self.width = width
        self.table = table
        self.rows = rows
        self.seed = seed
        self.frames = []
        self.beats = {"rx_samp": [], "rx_tone": [], "tx_tone": [], "tx_samp": []}
        self.saturated = {RECEIVE: 0, TRANSMIT: 0}

    def receive(self, samples, points, scale):
        tones, _ = model.receive(samples, points, scale, self.table, self.width, self.rows)
        self.saturated[RECEIVE] += int(np.sum(np.abs(tones.real) >= 32767)
                                       + np.sum(np.abs(tones.imag) >= 32767))
        self.frames.append((RECEIVE, points, scale))
        self.beats["rx_samp"] += sample_beats(samples)
        self.beats["rx_tone"] += tone_beats(tones)

    def transmit(self, tones, points, scale):
        samples, _ = model.transmit(tones, points, scale, self.table, self.width, self.rows)
        self.saturated[TRANSMIT] += int(np.sum(np.abs(samples) >= 32767))
        self.frames.append((TRANSMIT, points, scale))
        self.beats["tx_tone"] += tone_beats(tones)
        self.beats["tx_samp"] += sample_beats(samples)


def workload(scenario, rng):
    for _ in range(4):
        scenario.receive(noise_samples(rng, 4096), 4096, 8)
        scenario.transmit(noise_tones(rng, 4096), 4096, 8)


def profile2048(scenario, rng):
    for _ in range(2):
        scenario.receive(noise_samples(rng, 2048), 2048, 8)
        scenario.transmit(noise_tones(rng, 2048), 2048, 8)


def tone_frames(scenario, points, receive_scale, transmit_scale):
    scenario.receive(tone_samples(points), points, receive_scale)
    scenario.transmit(special_tones(points), points, transmit_scale)
    scenario.receive(impulse_samples(points, 0, 32767), points, receive_scale)
    scenario.transmit(flat_tones(points, 28), points, transmit_scale)
    scenario.receive(impulse_samples(points, points + 1, -32768), points, receive_scale)
    tone = np.zeros(points, dtype=complex)
    tone[points // 2] = 32767 + 32767j
    scenario.transmit(tone, points, transmit_scale)


def tones(scenario, rng):
    tone_frames(scenario, 4096, 10, 3)


def config(scenario, rng):
    # Fill order rx0, tx0, rx1, tx1, ... with the profile register changed
    # before the fill of tx1 and again before tx3
    plan = [
        (RECEIVE, 4096, 8), (TRANSMIT, 4096, 8),
        (RECEIVE, 4096, 9), (TRANSMIT, 2048, 8),
        (RECEIVE, 2048, 7), (TRANSMIT, 2048, 9),
        (RECEIVE, 2048, 8), (TRANSMIT, 4096, 9),
        (RECEIVE, 4096, 8), (TRANSMIT, 4096, 8),
    ]
    noise_frames(scenario, rng, plan)


def noise_frames(scenario, rng, plan):
    for direction, points, scale in plan:
        if direction == RECEIVE:
            scenario.receive(noise_samples(rng, points), points, scale)
        else:
            scenario.transmit(noise_tones(rng, points), points, scale)


SCENARIOS = (
    ("workload",    workload),
    ("profile2048", profile2048),
    ("tones",       tones),
    ("config",      config),
)


# ============================================================================
# Scenarios of the 2K part
# ============================================================================

# Every frame is a 2048-point frame, and no scenario changes the profile.
# They draw from a generator of their own, so the full part's files stay
# as they were.
POINTS_2K = 2048


def workload_2k(scenario, rng):
    noise_frames(scenario, rng, [(RECEIVE, POINTS_2K, 8), (TRANSMIT, POINTS_2K, 8)] * 4)


def tones_2k(scenario, rng):
    # Half the gain of the 4096-point profile, so the receive scale is one
    # lower than the full part's
    tone_frames(scenario, POINTS_2K, 9, 3)


def config_2k(scenario, rng):
    # Scales changed from frame to frame, ending on the workload's setting
    scales = [(8, 8), (9, 7), (7, 9), (10, 10), (8, 8)]
    plan = []
    for receive_scale, transmit_scale in scales:
        plan += [(RECEIVE, POINTS_2K, receive_scale), (TRANSMIT, POINTS_2K, transmit_scale)]
    noise_frames(scenario, rng, plan)


SCENARIOS_2K = (
    ("workload", workload_2k),
    ("tones",    tones_2k),
    ("config",   config_2k),
)


# ============================================================================
# Files
# ============================================================================

def header(name, width, what, seed=SEED):
    return ("// %s  %s\n"
            "// Generated by %s (PRODUCT_W %d, seed %d); do not edit.\n"
            % (name, what, COMMAND, width, seed))


def write_lines(path, text, lines, digits):
    with open(path, "w") as handle:
        handle.write(text)
        for value in lines:
            handle.write("%0*x\n" % (digits, value))


def frame_word(direction, points, scale):
    profile = 1 if points == 2048 else 0
    return (direction << 28) | (profile << 24) | (scale << 16) | (points // 4)


def write_scenario(scenario, folder):
    name = scenario.name + "_frames.hex"
    words = [frame_word(*frame) for frame in scenario.frames]
    write_lines(os.path.join(folder, name),
                header(name, scenario.width, "frame table in fill order", scenario.seed), words, 8)
    for port, beats in scenario.beats.items():
        name = "%s_%s.hex" % (scenario.name, port)
        role = "input beats" if port in ("rx_samp", "tx_tone") else "expected output beats"
        write_lines(os.path.join(folder, name),
                    header(name, scenario.width, "%s %s" % (port, role), scenario.seed), beats, 32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=None,
                        help="PRODUCT_W, default from rtl/sfft_pkg.sv")
    parser.add_argument("--out", default=OUTPUT)
    args = parser.parse_args()
    width = args.width if args.width is not None else package_width()
    os.makedirs(args.out, exist_ok=True)

    table = model.twiddle_table()
    write_lines(os.path.join(args.out, "twiddle.hex"),
                header("twiddle.hex", width, "twiddle octant, word t at 0x1000 + 4t"),
                [int(word) for word in table], 8)

    rng = np.random.default_rng(SEED)
    for name, build in SCENARIOS:
        scenario = Scenario(name, width, table)
        build(scenario, rng)
        write_scenario(scenario, args.out)
        report(scenario)

    # The 2K part's table as the driver's octant load leaves it
    part = model.PART_2K
    table_2k = model.load_table(part, table)
    name = PREFIX_2K + "twiddle.hex"
    write_lines(os.path.join(args.out, name),
                header(name, width, "2K table word a, octant word 2a + 1", SEED_2K),
                [int(word) for word in table_2k], 8)

    rng = np.random.default_rng(SEED_2K)
    for name, build in SCENARIOS_2K:
        scenario = Scenario(PREFIX_2K + name, width, table_2k, part.bank_words, SEED_2K)
        build(scenario, rng)
        write_scenario(scenario, args.out)
        report(scenario)
    return 0


def report(scenario):
    counts = ", ".join("%s %d" % (port, len(beats)) for port, beats in scenario.beats.items())
    print("%-14s %d frames, beats: %s; saturated outputs rx %d, tx %d"
          % (scenario.name, len(scenario.frames), counts,
             scenario.saturated[RECEIVE], scenario.saturated[TRANSMIT]))


if __name__ == "__main__":
    sys.exit(main())
