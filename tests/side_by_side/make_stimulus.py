#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_stimulus.py  Seeded stimulus of the side-by-side run
# ------------------------------------------------------------------
"""Usage: make_stimulus.py OUTPUT_FOLDER [--seed N] [--symbols N]

Writes the same files for the same seed and symbol count."""

import argparse
import json
import math
import os
import random
import sys

FRAME_BEATS = 512
DSP_PERIOD_NS = 9.4354
HCLK_PERIOD_NS = 20.0

# Register offsets
SCALE = 0x008
POWER = 0x00C
STATUS = 0x010
TWCTRL = 0x014
BIST = 0x018
DONE_COUNT = 0x01C
PARITY_COUNT = 0x020
FRAME_COUNT = 0x024
TWIDDLE = 0x1000

# Every register but ID and CTRL, TWCTRL and the window included, whose
# reads end with ERROR on both parts
READ_SET = [SCALE, POWER, STATUS, TWCTRL, BIST, DONE_COUNT, PARITY_COUNT, FRAME_COUNT, TWIDDLE + 4 * 299]

# Commands, in hclk cycles after the start barrier
KIND_READ = 0
KIND_WRITE = 1

# The octant load with wait states ends near 14,000 hclk cycles after
# reset, so the barrier leaves room for a slower bus without moving
# any later command.
BARRIER_CYCLE = 20000
READ_INTERVAL = 1500
SLOT_CYCLES = 3700
TAIL_CYCLES = 3000


def signed16(value):
    return max(-32768, min(32767, int(round(value)))) & 0xFFFF


def beat_word(values):
    """Pack eight 16-bit fields, field 0 in the low bits."""
    word = 0
    for index, value in enumerate(values):
        word |= signed16(value) << (16 * index)
    return word


# ==================================================================
# Receive samples
# ==================================================================

def sample_frame(rng):
    points = 8 * FRAME_BEATS
    kind = rng.choice(["noise", "noise", "quiet", "tones"])
    if kind == "noise":
        samples = [rng.randint(-32768, 32767) for _ in range(points)]
    elif kind == "quiet":
        level = rng.choice([64, 1024, 4096])
        samples = [rng.randint(-level, level) for _ in range(points)]
    else:
        tones = [(rng.randrange(0, points // 2 + 1), rng.uniform(0, 2 * math.pi)) for _ in range(rng.randint(1, 4))]
        amplitude = 30000.0 / len(tones)
        samples = [sum(amplitude * math.cos(2 * math.pi * k * n / points + phase) for k, phase in tones)
                   + rng.randint(-16, 16) for n in range(points)]
    return kind, [beat_word(samples[8 * b:8 * b + 8]) for b in range(FRAME_BEATS)]


# ==================================================================
# Transmit tones
# ==================================================================

def tone_frame(rng):
    tones = 4 * FRAME_BEATS
    kind = rng.choice(["noise", "sparse", "quiet"])
    parts = [0] * (2 * tones)
    if kind == "noise":
        parts = [rng.randint(-32768, 32767) for _ in parts]
    elif kind == "quiet":
        parts = [rng.randint(-512, 512) for _ in parts]
    else:
        for _ in range(rng.randint(1, 12)):
            bin_index = rng.randrange(tones)
            parts[2 * bin_index] = rng.randint(-32768, 32767)
            parts[2 * bin_index + 1] = rng.randint(-32768, 32767)
    return kind, [beat_word(parts[8 * b:8 * b + 8]) for b in range(FRAME_BEATS)]


# ==================================================================
# Handshake pace
# ==================================================================

def pace_bits(rng, cycles):
    """One digit a dsp_clk cycle: bit 0 rx_samp_valid, bit 1 rx_tone_ready,
    bit 2 tx_tone_valid, bit 3 tx_samp_ready. Each stream draws a rate for
    every stretch of 256 cycles, from always to one cycle in two."""
    digits = []
    rates = [1.0] * 4
    for cycle in range(cycles):
        if cycle % 256 == 0:
            rates = [rng.choice([1.0, 0.9, 0.75, 0.5]) for _ in range(4)]
        digit = 0
        for bit in range(4):
            if rng.random() < rates[bit]:
                digit |= 1 << bit
        digits.append(digit)
    return digits


# ==================================================================
# Commands
# ==================================================================

def command_word(offset, kind, address, data):
    return (offset << 64) | (kind << 56) | (address << 32) | data


def commands(rng, symbols):
    rx_scale = rng.randint(6, 9)
    tx_scale = rng.randint(6, 9)
    run_cycles = int(2 * symbols * SLOT_CYCLES * DSP_PERIOD_NS / HCLK_PERIOD_NS) + TAIL_CYCLES
    listed = []

    # Start
    listed.append((0, KIND_WRITE, SCALE, (tx_scale << 8) | rx_scale))
    listed.append((1, KIND_WRITE, 0x004, 0x3))

    # Window writes while enabled must be refused, below and above word 512
    refused = 2 * READ_INTERVAL + rng.randrange(200)
    listed.append((refused, KIND_WRITE, TWIDDLE + 4 * 37, 0))
    listed.append((refused + 5, KIND_WRITE, TWIDDLE + 4 * 700, 0))

    # Scales and parity injection changed mid-run
    listed.append((int(run_cycles * 0.4) + rng.randrange(100), KIND_WRITE, SCALE,
                   (rng.randint(5, 9) << 8) | rng.randint(5, 9)))
    inject = int(run_cycles * 0.5) + rng.randrange(100)
    listed.append((inject, KIND_WRITE, 0x004, 0x7))
    listed.append((inject + SLOT_CYCLES // 2, KIND_WRITE, 0x004, 0x3))

    # Reads at fixed points, a few cycles apart from the writes
    offset = 10
    while offset < run_cycles:
        for position, address in enumerate(READ_SET):
            listed.append((offset + position, KIND_READ, address, 0))
        offset += READ_INTERVAL + rng.randrange(64)

    # Stop, then the last reads
    listed.append((run_cycles, KIND_WRITE, 0x004, 0x2))
    for position, address in enumerate(READ_SET):
        listed.append((run_cycles + 200 + position, KIND_READ, address, 0))

    listed.sort(key=lambda command: command[0])
    end_cycle = run_cycles + 300
    return listed, end_cycle


# ==================================================================
# Output
# ==================================================================

def write_hex(path, words, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {os.path.basename(path)}  {title}\n")
        handle.write("// Generated by tests/side_by_side/make_stimulus.py; do not edit.\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Seeded stimulus of the side-by-side run")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=2048)
    parser.add_argument("--symbols", type=int, default=6)
    options = parser.parse_args()
    if options.symbols < 3:
        sys.exit("make_stimulus: at least 3 symbols are needed to drain a frame each way")

    rng = random.Random(options.seed)
    os.makedirs(options.output, exist_ok=True)

    rx_beats, tx_beats, kinds = [], [], []
    for _ in range(options.symbols):
        kind, beats = sample_frame(rng)
        rx_beats += beats
        kinds.append(f"rx {kind}")
        kind, beats = tone_frame(rng)
        tx_beats += beats
        kinds.append(f"tx {kind}")

    # Firmware may write the octant in any order. A shuffled order also
    # puts an even word after its odd neighbor, which a table that
    # stored even words at t[9:1] would then overwrite.
    order = list(range(1024))
    rng.shuffle(order)

    listed, end_cycle = commands(rng, options.symbols)
    dsp_cycles = int((BARRIER_CYCLE + end_cycle + 100) * HCLK_PERIOD_NS / DSP_PERIOD_NS)
    pace = pace_bits(rng, dsp_cycles)
    dsp_offset_ps = 370 + rng.randrange(9000)
    hclk_offset_ps = 1130 + rng.randrange(19000)

    write_hex(os.path.join(options.output, "rx_samp.hex"), rx_beats, 32, "rx_samp input beats")
    write_hex(os.path.join(options.output, "tx_tone.hex"), tx_beats, 32, "tx_tone input beats")
    write_hex(os.path.join(options.output, "pace.hex"), pace, 1, "handshake pace, one digit a dsp_clk cycle")
    write_hex(os.path.join(options.output, "octant_order.hex"), order, 3, "octant words in the order written")
    write_hex(os.path.join(options.output, "commands.hex"), [command_word(*command) for command in listed], 24,
              "bus commands: hclk offset, kind, address, data")

    plusargs = [
        f"+stimulus_seed={options.seed}", f"+rx_beats={len(rx_beats)}", f"+tx_beats={len(tx_beats)}", f"+pace_cycles={len(pace)}",
        f"+commands={len(listed)}", f"+barrier={BARRIER_CYCLE}", f"+end_cycle={end_cycle}",
        f"+dsp_offset_ps={dsp_offset_ps}", f"+hclk_offset_ps={hclk_offset_ps}",
    ]
    with open(os.path.join(options.output, "plusargs.txt"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n")

    # A frame filled in slot n is drained in slot n + 2, and the run
    # offers no fill after the last symbol, so the last transmit frame
    # stays in its buffer
    expect = {
        "seed": options.seed,
        "symbols": options.symbols,
        "frames": kinds,
        "min_beats": {"rx_tone": options.symbols * FRAME_BEATS, "tx_samp": (options.symbols - 1) * FRAME_BEATS},
        "min_reads": sum(1 for command in listed if command[1] == KIND_READ),
        "writes": sum(1 for command in listed if command[1] == KIND_WRITE),
    }
    with open(os.path.join(options.output, "expect.json"), "w") as handle:
        json.dump(expect, handle, indent=2)
        handle.write("\n")
    print(f"make_stimulus: seed {options.seed}, {options.symbols} symbols, {len(listed)} commands, "
          f"{len(pace)} dsp_clk cycles of pace in {options.output}")


if __name__ == "__main__":
    main()
