#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# datapath_check.py  Datapath unit test cycles and expected writes
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

MODE_R4        = 0
MODE_R2        = 1
MODE_SPLIT     = 2

LINE_W         = 336
WRITE_LATENCY  = 10
PARITY_LATENCY = 3

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))


# ============================================================================
# Reference model
# ============================================================================

sys.path.insert(0, os.path.join(ROOT, "model"))
import schedule  # noqa: E402
import sorata_model as model  # noqa: E402

TABLE = model.twiddle_table()


def pack_word(re_part, im_part, exponent):
    return int(model.pack_word(re_part, im_part, exponent))


def unpack_word(word):
    re_part, im_part, exponent = model.unpack_word(word)
    return int(re_part), int(im_part), int(exponent)


def parity(value):
    return bin(value).count("1") & 1


def note(seen, name):
    seen[name] = seen.get(name, 0) + 1


def probe_normalize(seen):
    """Count the exponent limits that the model's normalize meets."""
    original = model.normalize

    def normalize(real, imag, base, width):
        spare = model.np.minimum(model.sign_bits(real, width + 2), model.sign_bits(imag, width + 2))
        exponent = model.as_array(base) + model.np.maximum(0, width - 11 - spare)
        for value in model.np.atleast_1d(exponent):
            if value < 0:
                note(seen, "exponent below zero")
            elif value > 31:
                note(seen, "exponent above 31")
        return original(real, imag, base, width)

    model.normalize = normalize


def expected_words(mode, inverse, lane_words, angles, width, dup, pack):
    """Results per lane of one cycle's operations; None where a lane pair is idle."""
    inverse = bool(inverse)
    results = [None] * 4
    if mode == MODE_R4:
        words = model.np.array([lane_words], dtype=model.np.uint32)
        out = model.radix4(words, model.np.array([angles]), inverse, TABLE, width)[0]
        return [int(word) for word in out]
    for pair in range(2):
        first, second = lane_words[2 * pair], lane_words[2 * pair + 1]
        if first is None:
            continue
        angle = model.np.array([angles[0] if pair == 0 else angles[2]])
        words = model.np.array([[first, first if second is None else second]], dtype=model.np.uint32)
        if mode == MODE_R2:
            out = model.radix2(words, angle, inverse, TABLE, width)[0]
        else:
            out = model.split(words, angle, inverse, TABLE, width,
                              model.np.array([bool(dup[pair])]), model.np.array([bool(pack[pair])]))[0]
        results[2 * pair] = int(out[0])
        results[2 * pair + 1] = int(out[1])
    return results


# ============================================================================
# Cycle generation
# ============================================================================

class Cycle:
    def __init__(self):
        self.rd_en = [0] * 4
        self.rd_addr = [0] * 4
        self.rd_lane = [0] * 4
        self.rd_hold = [0] * 4
        self.rd_dup = [0] * 4
        self.rd_pack = [0] * 4
        self.op_valid = 0
        self.op_mode = 0
        self.op_inverse = 0
        self.tw_u = [0] * 3
        self.rd_data = [0] * 4
        self.tw_data = [0] * 3

    def line(self):
        fields = [(self.rd_en, 1), (self.rd_addr, 10), (self.rd_lane, 2), (self.rd_hold, 1),
                  (self.rd_dup, 1), (self.rd_pack, 1), (self.op_valid, 1), (self.op_mode, 2),
                  (self.op_inverse, 1), (self.tw_u, 13), (self.rd_data, 32), (self.tw_data, 32)]
        value = 0
        for field, bits in fields:
            items = field if isinstance(field, list) else [field]
            for item in reversed(items):
                value = (value << bits) | (item & ((1 << bits) - 1))
        return format(value, "0%dx" % (LINE_W // 4))


class Generator:
    def __init__(self, seed, width, bad_parity):
        self.random = random.Random(seed)
        self.width = width
        self.bad_parity = bad_parity
        self.cycles = []
        self.expected_writes = {}
        self.expected_parity = {}
        self.pending = [None, None]
        self.seen = {}
        probe_normalize(self.seen)

    # Random operands
    def word(self, base_exp):
        r = self.random
        exponent = max(0, min(31, base_exp + r.choice([0, 0, 0, -1, 1, -2, 2, -5, 7, -20])))
        if r.random() < 0.1:
            re_part = r.choice([-4096, 4095, 0, -1, 1])
            im_part = r.choice([-4096, 4095, 0, -1, 1])
        else:
            bits = r.choice([13, 13, 12, 8, 3])
            re_part = r.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
            im_part = r.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
        word = pack_word(re_part, im_part, exponent)
        if r.random() < self.bad_parity:
            word ^= 1 << r.randrange(32)
        return word

    def angle(self):
        r = self.random
        choice = r.random()
        if choice < 0.15:
            return r.randrange(8) * 1024
        if choice < 0.25:
            return (r.randrange(8) * 1024 + r.choice([1, -1])) % 8192
        return r.randrange(8192)

    def table(self, u):
        octant = (u >> 10) & 7
        offset = u & 1023
        if offset == 0 and octant % 2 == 0:
            return self.random.getrandbits(32)
        folded = offset if octant % 2 == 0 else 1024 - offset
        return int(TABLE[folded - 1])

    def new_cycle(self, mode, inverse):
        cycle = Cycle()
        cycle.op_mode = mode
        cycle.op_inverse = inverse
        cycle.tw_u = [self.angle() for _ in range(3)]
        cycle.tw_data = [self.table(u) for u in cycle.tw_u]
        return cycle

    def read(self, cycle, bank, lane, word, hold=0, dup=0, pack=0):
        assert not cycle.rd_en[bank]
        cycle.rd_en[bank] = 1
        cycle.rd_addr[bank] = self.random.randrange(1024)
        cycle.rd_lane[bank] = lane
        cycle.rd_hold[bank] = hold
        cycle.rd_dup[bank] = dup
        cycle.rd_pack[bank] = pack
        cycle.rd_data[bank] = word

    def finish(self, cycle, lane_words, completions, dup, pack):
        """Expected writes of the operations completed in this cycle."""
        index = len(self.cycles)
        results = expected_words(cycle.op_mode, cycle.op_inverse, lane_words, cycle.tw_u, self.width, dup, pack)
        mode_name = {MODE_R4: "radix-4", MODE_R2: "radix-2", MODE_SPLIT: "split"}[cycle.op_mode]
        note(self.seen, "%s %s" % (mode_name, "inverse" if cycle.op_inverse else "forward"))
        used = [0, 1, 2] if cycle.op_mode == MODE_R4 else [0, 2]
        if any((cycle.tw_u[q] & 1023) == 0 and not (cycle.tw_u[q] >> 10) & 1 for q in used):
            note(self.seen, "unit twiddle")
        for lane, (bank, read_index) in completions.items():
            word = results[lane]
            re_part, im_part, exponent = unpack_word(word)
            if exponent < 31 and (re_part in (4095, -4096) or im_part in (4095, -4096)):
                note(self.seen, "mantissa at the limit")
            if read_index < index:
                note(self.seen, "split pair over two reads")
            key = (read_index + WRITE_LATENCY, bank)
            assert key not in self.expected_writes
            address = self.cycles[read_index].rd_addr[bank] if read_index < index else cycle.rd_addr[bank]
            self.expected_writes[key] = (address, word)
        return results

    def close(self, cycle):
        errors = sum(parity(cycle.rd_data[bank]) for bank in range(4) if cycle.rd_en[bank])
        if errors:
            note(self.seen, "parity error")
            self.expected_parity[len(self.cycles) + PARITY_LATENCY] = errors
        self.cycles.append(cycle)

    def idle(self, count):
        for _ in range(count):
            cycle = self.new_cycle(self.random.randrange(3), self.random.randrange(2))
            self.close(cycle)

    # Radix passes
    def radix_cycle(self, mode, inverse, base_exp, words=None):
        cycle = self.new_cycle(mode, inverse)
        cycle.op_valid = 1
        lanes = list(range(4))
        self.random.shuffle(lanes)
        lane_words = [None] * 4
        completions = {}
        if words is not None:
            cycle.tw_u = [0, 0, 0]
        for bank in range(4):
            word = self.word(base_exp) if words is None else words[lanes[bank]]
            self.read(cycle, bank, lanes[bank], word)
            lane_words[lanes[bank]] = word
            completions[lanes[bank]] = (bank, len(self.cycles))
        results = self.finish(cycle, lane_words, completions, [0, 0], [0, 0])
        self.close(cycle)
        return results

    # Split pass: normal pairs, pairs read over two cycles, singletons
    def split_cycle(self, inverse, base_exp, allow_hold):
        r = self.random
        cycle = self.new_cycle(MODE_SPLIT, inverse)
        index = len(self.cycles)
        free = [0, 1, 2, 3]
        r.shuffle(free)
        lane_words = [None] * 4
        completions = {}
        dup = [0, 0]
        pack = [0, 0]
        next_pending = [None, None]
        for pair in range(2):
            pending = self.pending[pair]
            if pending is None:
                continue
            bank, held_lane, held_word, held_index = pending
            free.remove(bank)
            other = 1 - held_lane
            word = self.word(base_exp)
            self.read(cycle, bank, 2 * pair + other, word)
            lane_words[2 * pair + held_lane] = held_word
            lane_words[2 * pair + other] = word
            completions[2 * pair + held_lane] = (bank, held_index)
            completions[2 * pair + other] = (bank, index)
        for pair in r.sample([0, 1], 2):
            busy = self.pending[pair] is not None
            choices = ["hold", "none"] if busy else ["pair", "pair", "pair", "hold", "dup", "pack", "none"]
            if not allow_hold:
                choices = [c for c in choices if c != "hold"] or ["none"]
            action = r.choice(choices)
            if action == "pair" and len(free) >= 2:
                first = r.randrange(2)
                for offset in range(2):
                    bank = free.pop()
                    word = self.word(base_exp)
                    lane = 2 * pair + (first ^ offset)
                    self.read(cycle, bank, lane, word)
                    lane_words[lane] = word
                    completions[lane] = (bank, index)
            elif action in ("dup", "pack") and free:
                bank = free.pop()
                word = self.word(base_exp)
                is_pack = action == "pack"
                self.read(cycle, bank, 2 * pair + r.randrange(2), word, dup=1, pack=int(is_pack))
                if is_pack:
                    cycle.tw_u[0 if pair == 0 else 2] = 2048
                    cycle.tw_data[0 if pair == 0 else 2] = r.getrandbits(32)
                lane_words[2 * pair] = word
                dup[pair] = 1
                pack[pair] = int(is_pack)
                note(self.seen, "%s %s" % (action, "inverse" if inverse else "forward"))
                completions[2 * pair] = (bank, index)
                if allow_hold and free and r.random() < 0.5:
                    action = "hold"
                    note(self.seen, "singleton beside a held word")
            if action == "hold" and free:
                bank = free.pop()
                held_lane = r.randrange(2)
                word = self.word(base_exp)
                self.read(cycle, bank, 2 * pair + held_lane, word, hold=1)
                next_pending[pair] = (bank, held_lane, word, index)
        self.pending = next_pending
        cycle.op_valid = 1 if completions else r.randrange(2)
        self.finish(cycle, lane_words, completions, dup, pack)
        self.close(cycle)

    # Slices of the address generator's own schedule
    def replay(self, points, inverse, cycles):
        r = self.random
        first = len(self.cycles)
        records = [schedule.bank_outputs(points, inverse, item) for item in cycles]
        words = {}
        base_exp = r.choice([0, 3, 12, 30])
        for record in records:
            cycle = Cycle()
            for name in ("rd_en", "rd_addr", "rd_lane", "rd_hold", "rd_dup", "rd_pack", "tw_u"):
                setattr(cycle, name, list(record[name]))
            cycle.op_valid = record["op_valid"]
            cycle.op_mode = record["op_mode"]
            cycle.op_inverse = record["op_inverse"]
            cycle.tw_data = [self.table(u) if enabled else r.getrandbits(32)
                             for u, enabled in zip(cycle.tw_u, record["tw_en"])]
            for bank in range(4):
                if cycle.rd_en[bank]:
                    cycle.rd_data[bank] = self.word(base_exp)
                    words[(len(self.cycles), bank)] = cycle.rd_data[bank]
            self.close(cycle)
        np = model.np
        for operation in schedule.decode(points, records, first=first):
            sources = operation.sources
            lane_words = [None if source is None else words[(source[1], schedule.bank_of(points, source[0]))]
                          for source in sources]
            if operation.mode == MODE_R4:
                out = model.radix4(np.array([lane_words], dtype=np.uint32), np.array([operation.angle]),
                                   bool(inverse), TABLE, self.width)[0]
            elif operation.mode == MODE_R2:
                out = model.radix2(np.array([lane_words], dtype=np.uint32), np.array(operation.angle),
                                   bool(inverse), TABLE, self.width)[0]
            else:
                pair = [lane_words[0], lane_words[0] if lane_words[1] is None else lane_words[1]]
                out = model.split(np.array([pair], dtype=np.uint32), np.array(operation.angle), bool(inverse),
                                  TABLE, self.width, np.array([operation.dup]), np.array([operation.pack]))[0]
            for lane, source in enumerate(sources):
                if source is None:
                    continue
                bank = schedule.bank_of(points, source[0])
                key = (source[1] + WRITE_LATENCY, bank)
                assert key not in self.expected_writes
                self.expected_writes[key] = (schedule.row_of(points, source[0]), int(out[lane]))
            note(self.seen, "schedule replay")

    def replay_all(self):
        for points in schedule.PROFILES:
            for inverse in (0, 1):
                split = schedule.split_cycles(points, inverse)
                chain = next(index for index, item in enumerate(split) if any(read.dup for read in item.reads))
                slices = [schedule.radix4_pass(points, 0)[:24], split[:24], split[chain:]]
                if points == 2048:
                    slices.insert(0, schedule.radix2_pass(points)[:24])
                for cycles in slices:
                    self.idle(self.random.randrange(1, 4))
                    self.replay(points, inverse, cycles)

    def run(self, passes):
        r = self.random
        last_mode = None

        # Difference 8191 * 2^G through a unit twiddle rounds to 4096 and saturates
        edge = [pack_word(4095, 4095, 10), pack_word(-4096, -4096, 10)] * 2
        results = self.radix_cycle(MODE_R2, 0, 10, words=edge)
        if unpack_word(results[1])[:2] != (4095, 4095):
            raise AssertionError("saturation case did not saturate in the model")
        note(self.seen, "rounded past the limit")

        for _ in range(passes):
            mode = r.choice([MODE_R4, MODE_R2, MODE_SPLIT])
            inverse = r.randrange(2)
            base_exp = r.choice([0, 1, 3, 10, 20, 29, 31])
            # A split pass must not overtake the previous pass's last operation
            gap = r.randrange(1, 4) if (mode == MODE_SPLIT and last_mode != MODE_SPLIT) else r.randrange(0, 3)
            self.idle(gap)
            length = r.randrange(8, 40)
            for step in range(length):
                if mode == MODE_SPLIT:
                    self.split_cycle(inverse, base_exp, allow_hold=step < length - 1)
                else:
                    self.radix_cycle(mode, inverse, base_exp)
            assert self.pending == [None, None]
            last_mode = mode
        self.replay_all()
        self.idle(2)


# ============================================================================
# Checking
# ============================================================================

CASES = ["radix-4 forward", "radix-4 inverse", "radix-2 forward", "radix-2 inverse",
         "split forward", "split inverse", "split pair over two reads",
         "dup forward", "dup inverse", "pack forward", "pack inverse", "singleton beside a held word",
         "unit twiddle", "exponent below zero", "exponent above 31",
         "mantissa at the limit", "rounded past the limit", "parity error", "schedule replay"]


def check(generator, log_text):
    seen_writes = {}
    seen_parity = {}
    done = False
    for line in log_text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "WRITE":
            key = (int(fields[1]), int(fields[2]))
            seen_writes[key] = (int(fields[3], 16), int(fields[4], 16))
        elif fields[0] == "PARITY":
            count, flag = int(fields[2]), int(fields[3])
            seen_parity[int(fields[1])] = count
            if flag != (count != 0):
                print("parity flag %d with count %d at cycle %s" % (flag, count, fields[1]))
                return False
        elif fields[0] == "DONE":
            done = True
    if not done:
        print("simulation did not finish")
        return False

    def describe(write):
        return "none" if write is None else "addr %03x word %08x" % write

    failures = 0
    for key in sorted(set(generator.expected_writes) | set(seen_writes)):
        expected = generator.expected_writes.get(key)
        actual = seen_writes.get(key)
        if expected != actual:
            failures += 1
            if failures <= 10:
                print("cycle %d bank %d: expected %s, got %s" % (key[0], key[1], describe(expected), describe(actual)))
    for key in sorted(set(generator.expected_parity) | set(seen_parity)):
        if generator.expected_parity.get(key, 0) != seen_parity.get(key, 0):
            failures += 1
            print("cycle %d: expected %d parity errors, got %d" % (key, generator.expected_parity.get(key, 0), seen_parity.get(key, 0)))
    print("%d writes, %d parity events, %d mismatches" % (len(generator.expected_writes), len(generator.expected_parity), failures))
    for case in CASES:
        # Without guard bits the base exponent never drops below zero
        if case == "exponent below zero" and generator.width == 14:
            continue
        count = generator.seen.get(case, 0)
        print("  %-28s %6d" % (case, count))
        if count == 0:
            print("case not reached: %s" % case)
            failures += 1
    return failures == 0 and len(seen_writes) > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("--width", type=int, default=16, help="PRODUCT_W, 14 to 18")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=60)
    parser.add_argument("--bad-parity", type=float, default=0.03)
    parser.add_argument("--out", help="folder for the cycle file")
    parser.add_argument("--log", help="simulation log to check")
    args = parser.parse_args()

    generator = Generator(args.seed, args.width, args.bad_parity)
    generator.run(args.passes)

    if args.action == "generate":
        if not args.out:
            parser.error("generate needs --out")
        os.makedirs(args.out, exist_ok=True)
        cycle_file = os.path.join(args.out, "cycles.hex")
        with open(cycle_file, "w") as handle:
            for cycle in generator.cycles:
                handle.write(cycle.line() + "\n")
        print("%d cycles in %s" % (len(generator.cycles), cycle_file))
        return 0

    if not args.log:
        parser.error("check needs --log")
    with open(args.log) as handle:
        log_text = handle.read()
    if re.search(r"assertion failed|\$error|%Error|^ERROR|^FATAL", log_text, re.I | re.M):
        print("assertion failure in the log")
        return 1
    match = re.search(r"^WIDTH (\d+)", log_text, re.M)
    if not match or int(match.group(1)) != args.width:
        print("log is not from a PRODUCT_W = %d build" % args.width)
        return 1
    passed = check(generator, log_text)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
