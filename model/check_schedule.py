#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_schedule.py  Exhaustive check of bank addressing and schedule
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule as sched
import sorata_model as model

SLOT_LIMIT = 7400
SLOT_LIMIT_2K = 3700
CASES = [(points, inverse) for points in sched.PROFILES for inverse in (False, True)]
BREAKS = ("bank-mod4", "split-one-cycle", "no-turnaround", "late-hold", "late-write", "fold",
          "table-2k", "slot-2k", "split-step-2k")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail=""):
        self.failures += not ok
        print("  %-44s %-4s %s" % (name, "ok" if ok else "FAIL", detail))


# ============================================================================
# Expected operations of each pass
# ============================================================================

def expected_radix4(points, shift):
    span = 1 << (2 * shift)
    step = 1 << (11 - 2 * shift)
    result = set()
    for base in range(points):
        if (base >> (2 * shift)) & 3:
            continue
        offset = base & (span - 1)
        lanes = tuple(base + lane * span for lane in range(4))
        angles = tuple((q * offset * step) % 8192 for q in (1, 2, 3))
        result.add((lanes, angles))
    return result


def expected_radix2(points):
    half = points // 2
    return {((j, j + half), (4 * j,)) for j in range(half)}


def expected_split(points, inverse):
    half = points // 2
    where = lambda index: sched.split_address(points, inverse, index)
    result = set()
    for k in range(1, half):
        result.add(((where(k), where(points - k)), (sched.split_angle(points, k),), False, False))
    result.add(((where(0), None), (sched.split_angle(points, 0),), True, True))
    result.add(((where(half), None), (sched.split_angle(points, half),), True, False))
    return result


def operation_key(operation):
    lanes = tuple(None if source is None else source[0] for source in operation.sources)
    angles = tuple(angle for angle in operation.angle if angle is not None)
    if operation.mode == sched.MODE_SPLIT:
        return (lanes, angles, operation.dup, operation.pack)
    return (lanes, angles)


def expected_passes(points, inverse):
    radix = [("R4", shift) for shift in sched.radix_shifts(points)]
    if points == 2048:
        radix.insert(0, ("R2", None))
    return [("SPLIT", None)] + radix if inverse else radix + [("SPLIT", None)]


# ============================================================================
# One profile and direction
# ============================================================================

def check_case(points, inverse, report, passes=None, turnaround=sched.TURNAROUND):
    name = "%d %s" % (points, "IFFT" if inverse else "FFT")
    if passes is None:
        passes = sched.pass_list(points, inverse)
    stream, starts = sched.transform_cycles(points, inverse, turnaround, passes)
    bounds = starts + [len(stream)]

    # Read and write ports
    read_conflicts = 0
    write_use = defaultdict(Counter)
    for cycle_index, cycle in enumerate(stream):
        banks = Counter(sched.bank_of(points, read.address) for read in cycle.reads)
        read_conflicts += sum(count - 1 for count in banks.values() if count > 1)
        for bank, count in banks.items():
            write_use[cycle_index + sched.WRITE_LATENCY][bank] += count
    write_conflicts = sum(count - 1 for use in write_use.values()
                          for count in use.values() if count > 1)
    report.item(name + ": port A, one read per bank", read_conflicts == 0,
                "%d conflicts" % read_conflicts)
    report.item(name + ": port B, one write per bank", write_conflicts == 0,
                "%d conflicts" % write_conflicts)

    # Every word once per pass, and read after the previous pass wrote it
    once = True
    order_errors = 0
    min_gap = []
    previous_write = None
    for number in range(len(passes)):
        reads = {}
        for cycle_index in range(bounds[number], bounds[number + 1]):
            for read in stream[cycle_index].reads:
                if read.address in reads:
                    once = False
                reads[read.address] = cycle_index
        once &= sorted(reads) == list(range(points))
        if previous_write is not None:
            slack = min(reads[address] - previous_write[address] for address in reads)
            order_errors += sum(reads[address] <= previous_write[address] for address in reads)
            min_gap.append(slack)
        previous_write = {address: cycle + sched.WRITE_LATENCY for address, cycle in reads.items()}
    report.item(name + ": every word read and written once a pass", once)
    report.item(name + ": no read before the previous pass's write", order_errors == 0,
                "%d early reads, least margin %s cycles" % (order_errors, min_gap))

    if read_conflicts:
        report.item(name + ": datapath view (needs a conflict-free schedule)", False)
        return None

    # Datapath view: operations, lanes, twiddles and the read-to-write bound
    records = [sched.bank_outputs(points, inverse, cycle) for cycle in stream]
    for record in records:
        record.update(busy=1, done=0)
    try:
        operations = sched.decode(points, records)
    except sched.ScheduleError as error:
        report.item(name + ": datapath decodes the schedule", False, str(error))
        return None
    report.item(name + ": datapath decodes the schedule", True)

    worst = 0
    for operation in operations:
        earliest = min(source[1] for source in operation.sources if source is not None)
        for source in operation.sources:
            if source is not None:
                worst = max(worst, source[1] + sched.WRITE_LATENCY - earliest)
    report.item(name + ": read to write at most %d cycles" % sched.SPLIT_BOUND,
                worst <= sched.SPLIT_BOUND, "worst %d" % worst)

    layout = expected_passes(points, inverse)
    semantic = True
    per_cycle = Counter()
    multipliers = 0
    for number, (kind, shift) in enumerate(layout):
        chosen = [op for op in operations if bounds[number] <= op.cycle < bounds[number + 1]]
        if kind == "R4":
            wanted = expected_radix4(points, shift)
        elif kind == "R2":
            wanted = expected_radix2(points)
        else:
            wanted = expected_split(points, inverse)
        found = Counter(operation_key(op) for op in chosen)
        modes = {op.mode for op in chosen}
        expected_mode = {"R4": sched.MODE_R4, "R2": sched.MODE_R2, "SPLIT": sched.MODE_SPLIT}[kind]
        good = set(found) == wanted and max(found.values()) == 1 and modes == {expected_mode}
        semantic &= good
        if not good:
            print("    pass %d (%s): %d missing, %d unexpected"
                  % (number, kind, len(wanted - set(found)), len(set(found) - wanted)))
    for op in operations:
        per_cycle[op.cycle] += 1
    for cycle_index, record in enumerate(records):
        if record["op_valid"]:
            multipliers = max(multipliers, sum(record["tw_en"]))
    split_ops = max(per_cycle[op.cycle] for op in operations if op.mode == sched.MODE_SPLIT)
    report.item(name + ": lanes and twiddles form the transform", semantic)
    report.item(name + ": split at most two pairs a cycle", split_ops <= 2, "max %d" % split_ops)
    report.item(name + ": at most three multipliers a cycle", multipliers <= 3, "max %d" % multipliers)

    return dict(stream=stream, starts=starts, lengths=[len(cycles) for _, cycles in passes],
                operations=operations, min_gap=min_gap)


# ============================================================================
# Fill, drain, fold and cycle counts
# ============================================================================

def check_streams(points, report):
    for name, beats in (("fill", sched.fill_addresses(points)), ("drain", sched.drain_addresses(points))):
        banks_ok = all(len({sched.bank_of(points, address) for address in beat}) == 4 for beat in beats)
        words = sorted(address for beat in beats for address in beat)
        report.item("%d %s: four banks a beat, every word once" % (points, name),
                    banks_ok and words == list(range(points)))


def check_fold(report, broken=False):
    table = model.twiddle_table()
    boundaries = sorted({(octant * 1024 + delta) % 8192
                         for octant in range(8) for delta in (-1, 0, 1)})
    everything = np.arange(8192)
    worst = {}
    for name, angles in (("octant boundaries", np.array(boundaries)), ("all 8192 angles", everything)):
        cosine, sine, unit = model.fold(angles, table, broken=broken)
        scale = np.where(unit, 1.0, 32768.0)
        theta = 2.0 * math.pi * angles / 8192.0
        error = np.maximum(np.abs(cosine / scale - np.cos(theta)), np.abs(sine / scale - np.sin(theta)))
        worst[name] = float(np.max(error) * 32768.0)
        exact_unit = np.all(unit == (angles % 2048 == 0))
        report.item("twiddle fold, %s, within 1 LSB" % name, worst[name] <= 1.0 and exact_unit,
                    "worst %.3f LSB" % worst[name])
    margin = min(abs((32768.0 * f(2.0 * math.pi * v / 8192.0)) % 1.0 - 0.5)
                 for v in range(1, 1025) for f in (math.cos, math.sin))
    report.item("twiddle table rounding away from ties", margin > 1e-6,
                "nearest tie %.2e LSB" % margin)


# ============================================================================
# 2K part
# ============================================================================

def check_part_2k(report, kind=None):
    part = model.PART_2K
    octant = model.twiddle_table()

    # Every non-unit twiddle of the 2048-point profile reads an odd word
    angles = set()
    for inverse in (False, True):
        for _, cycles in sched.pass_list(2048, inverse):
            for cycle in cycles:
                angles.update(angle for angle in cycle.angle if angle is not None)
    words = sorted({(1024 - (angle & 1023) if (angle >> 10) & 1 else angle & 1023) - 1
                    for angle in angles if angle % 2048})
    report.item("2048 twiddles read odd octant words only", all(word & 1 for word in words),
                "%d words, %d even" % (len(words), sum(1 for word in words if not word & 1)))

    # The driver's octant load through the window
    if kind == "table-2k":
        table = np.zeros(part.table_words, dtype=np.uint32)
        for index in range(1, model.WINDOW_WORDS, 2):
            table[index & (part.table_words - 1)] = octant[index]
    else:
        table = model.load_table(part, octant)
    report.item("2K table holds octant word 2a + 1 at word a", np.array_equal(table, octant[1::2]))

    # Bit-exact against the full part, noise both ways
    rng = np.random.default_rng(2048)
    samples = rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, 4096)
    tones = (rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, 2048)
             + 1j * rng.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, 2048))
    for name, frame, run in (("FFT", samples, model.receive), ("IFFT", tones, model.transmit)):
        own = model.drain_words(run(frame, 2048, 0, table, rows=part.bank_words)[1])
        full = model.drain_words(run(frame, 2048, 0, octant)[1])
        report.item("2K %s bit-exact with the full part's" % name, np.array_equal(own, full),
                    "%d of 2048 words differ" % int(np.sum(own != full)))

    # Slot length against the 2K part's goal
    turnaround = sched.TURNAROUND + (5 if kind == "slot-2k" else 0)
    slot = sched.slot_cycles(2048, turnaround)
    report.item("2048 slot within the 2K part's %d cycles" % SLOT_LIMIT_2K, slot <= SLOT_LIMIT_2K,
                "start to done %d, slot %d cycles, %d to spare"
                % (sched.start_to_done(2048, turnaround), slot, SLOT_LIMIT_2K - slot))


def summary(points, results):
    fft, ifft = results[(points, False)], results[(points, True)]
    for label, result in (("FFT", fft), ("IFFT", ifft)):
        if result is None:
            continue
        stream = result["stream"]
        last_read = max(index for index, cycle in enumerate(stream) if not cycle.idle)
        records = sched.emit(points, label == "IFFT")
        print("  %d %-4s passes %s, turnaround %d, reads end at cycle %d, "
              "start to done %d cycles"
              % (points, label, "+".join(str(n) for n in result["lengths"]),
                 sched.TURNAROUND, last_read, len(records)))


# ============================================================================
# Deliberate faults
# ============================================================================

def one_cycle_split(points, inverse):
    # Chain hold sets read whole in one cycle, same-bank pairs included
    table = sched.SEGMENTS[(points, inverse)]
    hold_sets = sched.chain_hold_sets(table)
    cycles = sched.split_cycles(points, inverse)[:-(len(hold_sets) + 1)]
    where = lambda index: sched.split_address(points, inverse, index)
    half = points // 2
    opening = sched.Cycle(sched.MODE_SPLIT)
    opening.reads = [sched.Read(0, where(0), dup=True, pack=True), sched.Read(2, where(half), dup=True)]
    opening.angle = [sched.split_angle(points, 0), None, sched.split_angle(points, half)]
    cycles.append(opening)
    for hold_set in hold_sets:
        cycle = sched.Cycle(sched.MODE_SPLIT)
        for pair, k in enumerate(hold_set):
            if k is not None:
                cycle.reads.append(sched.Read(2 * pair, where(k)))
                cycle.reads.append(sched.Read(2 * pair + 1, where(points - k)))
                cycle.angle[2 * pair] = sched.split_angle(points, k)
        cycles.append(cycle)
    return cycles


def broken_passes(points, inverse, kind):
    passes = sched.pass_list(points, inverse)
    result = []
    for name, cycles in passes:
        if name == "SPLIT" and kind == "split-one-cycle":
            cycles = one_cycle_split(points, inverse)
        if name == "SPLIT" and kind == "late-hold":
            spread = []
            for cycle in cycles:
                spread.append(cycle)
                if any(read.hold for read in cycle.reads):
                    spread.append(sched.Cycle(sched.MODE_SPLIT))
            cycles = spread
        result.append((name, cycles))
    return result


def run(kind=None):
    report = Report()
    saved = (sched.bank_of, sched.address_of, sched.WRITE_LATENCY, sched.twiddle_scale)
    if kind == "split-step-2k":
        sched.twiddle_scale = lambda points: 1
    if kind == "late-write":
        sched.WRITE_LATENCY += 1
    if kind == "bank-mod4":
        sched.bank_of = lambda points, address: address & 3
        sched.address_of = lambda points, bank, row: (row << 2) | bank
    try:
        results = {}
        for points, inverse in CASES:
            turnaround = 0 if kind == "no-turnaround" else sched.TURNAROUND
            passes = broken_passes(points, inverse, kind)
            try:
                results[(points, inverse)] = check_case(points, inverse, report, passes, turnaround)
            except (ValueError, sched.ScheduleError) as error:
                report.item("%d %s: check ran" % (points, "IFFT" if inverse else "FFT"), False, str(error))
                results[(points, inverse)] = None
        for points in sched.PROFILES:
            check_streams(points, report)
        check_fold(report, broken=(kind == "fold"))
        if kind in (None, "table-2k", "slot-2k", "split-step-2k"):
            check_part_2k(report, kind)
        if kind is None:
            for points in sched.PROFILES:
                summary(points, results)
            total = len(sched.emit(4096, False))
            report.item("4096 start to done under the %d-cycle slot" % SLOT_LIMIT,
                        total < SLOT_LIMIT, "%d cycles, %d to spare" % (total, SLOT_LIMIT - total))
    finally:
        sched.bank_of, sched.address_of, sched.WRITE_LATENCY, sched.twiddle_scale = saved
    return report.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="fault", choices=BREAKS,
                        help="check a deliberately broken mapping or schedule")
    parser.add_argument("--self-test", action="store_true",
                        help="every deliberate fault must be reported")
    args = parser.parse_args()

    if args.self_test:
        missed = []
        for kind in BREAKS:
            print("== broken: %s" % kind)
            if run(kind) == 0:
                missed.append(kind)
        print("self-test %s" % ("FAIL, not caught: " + ", ".join(missed) if missed else "PASS"))
        return 1 if missed else 0

    if args.fault:
        print("== broken: %s" % args.fault)
    failures = run(args.fault)
    print("schedule check %s (%d failed)" % ("FAIL" if failures else "PASS", failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
