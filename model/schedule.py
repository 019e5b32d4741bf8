# ----------------------------------------------------------------------------
# schedule.py  Bank addressing and per-cycle transform read schedule
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

MODE_R4    = 0
MODE_R2    = 1
MODE_SPLIT = 2

BANKS          = 4
WRITE_LATENCY  = 12
SPLIT_BOUND    = 13
TURNAROUND     = 12
START_LATENCY  = 4
DONE_DELAY     = WRITE_LATENCY + 1

PROFILES = (4096, 2048)


# ============================================================================
# Address mapping
# ============================================================================

def digits(points):
    return 6 if points == 4096 else 5


def digit_sum(value, count):
    total = 0
    for position in range(count):
        total += (value >> (2 * position)) & 3
    return total


def reverse_digits(value, count):
    result = 0
    for position in range(count):
        result = (result << 2) | ((value >> (2 * position)) & 3)
    return result


def bank_of(points, address):
    if points == 4096:
        return digit_sum(address, 6) & 3
    return (digit_sum(address & 1023, 5) + 2 * (address >> 10)) & 3


def row_of(points, address):
    return address >> 2


def address_of(points, bank, row):
    if points == 4096:
        low = (bank - digit_sum(row, 5)) & 3
    else:
        low = (bank - digit_sum(row & 255, 4) - 2 * (row >> 8)) & 3
    return (row << 2) | low


def output_address(points, index):
    # Position of output index after the radix passes (digit-reversed)
    if points == 4096:
        return reverse_digits(index, 6)
    return ((index & 1) << 10) | reverse_digits(index >> 1, 5)


def split_address(points, inverse, index):
    return index if inverse else output_address(points, index)


def twiddle_scale(points):
    # Angle step of bin k on the 8192-point circle: 8192 / (2 * points)
    return 4096 // points


def split_angle(points, index):
    return (index * twiddle_scale(points) + 2048) % 8192


# ============================================================================
# Cycle records
# ============================================================================

@dataclass
class Read:
    lane:    int
    address: int
    hold:    bool = False
    dup:     bool = False
    pack:    bool = False


@dataclass
class Cycle:
    mode:  int = 0
    reads: list = field(default_factory=list)
    angle: list = field(default_factory=lambda: [None, None, None])

    @property
    def idle(self):
        return not self.reads


# ============================================================================
# Radix passes
# ============================================================================

def radix4_pass(points, shift):
    cycles = []
    span = 1 << (2 * shift)
    step = 1 << (11 - 2 * shift)
    for count in range(points // 4):
        offset = count & (span - 1)
        base = ((count >> (2 * shift)) << (2 * shift + 2)) | offset
        reads = [Read(lane, base | (lane << (2 * shift))) for lane in range(4)]
        angle = [(q * offset * step) % 8192 for q in (1, 2, 3)]
        cycles.append(Cycle(MODE_R4, reads, angle))
    return cycles


def radix2_pass(points):
    cycles = []
    half = points // 2
    for count in range(points // 4):
        first = 2 * count
        second = first + 1
        reads = [
            Read(0, first),
            Read(1, first + half),
            Read(2, second),
            Read(3, second + half),
        ]
        angle = [4 * first, None, 4 * second]
        cycles.append(Cycle(MODE_R2, reads, angle))
    return cycles


def radix_shifts(points):
    # Digit position of the butterfly's lanes, first pass first
    if points == 4096:
        return [5, 4, 3, 2, 1, 0]
    return [4, 3, 2, 1, 0]


# ============================================================================
# Split pass
# ============================================================================
# Pair (k, M-k) with k < M/2 sits on lanes {0,1} or {2,3}, k on the even lane.
# Direct segments read two pairs a cycle from four banks.  The chain reads the
# M-k words of one hold set into the pairing registers while it completes the
# previous hold set with its k words.  Hold sets alternate between even and
# odd banks, so every chain cycle reads four distinct banks.

# Segment table: (Q, B, D, digit values of d, q count) for k = qQ + bB + dD,
# b in {0, 1}, paired with k + 2B on lanes {2,3}
SEGMENTS = {
    (4096, False): dict(
        direct=[(16, 4, 1, (1, 2, 3), 128), (256, 64, 16, (1, 2, 3), 8)],
        top=256,
        prefix=(1024, None),
        chain=[(64, 16, 4, 32), (1024, 256, 64, 2)],
        suffix=None,
    ),
    (2048, False): dict(
        direct=[(8, 2, 1, (1,), 128), (128, 32, 8, (1, 2, 3), 8)],
        top=128,
        prefix=(512, None),
        chain=[(32, 8, 2, 32), (512, 128, 32, 2)],
        suffix=None,
    ),
    (2048, True): dict(
        direct=[(64, 16, 4, (1, 2, 3), 16), (1024, 256, 64, (1, 2, 3), 1)],
        top=None,
        prefix=(256, 768),
        chain=[(16, 4, 1, 64), (256, 64, 16, 4)],
        suffix=(512, None),
    ),
}
SEGMENTS[(4096, True)] = SEGMENTS[(4096, False)]

# Chain combinations (b, d) of one q: three with b + d odd, three with b + d even
COMBO_ODD  = ((0, 1), (0, 3), (1, 2))
COMBO_EVEN = ((0, 2), (1, 1), (1, 3))


def digit_parity(value):
    parity = 0
    while value:
        parity ^= value & 1
        value >>= 2
    return parity


def chain_hold_sets(table):
    sets = [table["prefix"]]
    for q_step, b_step, d_step, q_count in table["chain"]:
        for q in range(q_count):
            if digit_parity(q):
                even_list, odd_list = COMBO_ODD, COMBO_EVEN
            else:
                even_list, odd_list = COMBO_EVEN, COMBO_ODD
            for index in range(3):
                for b, d in (even_list[index], odd_list[index]):
                    k = q * q_step + b * b_step + d * d_step
                    sets.append((k, k + 2 * b_step))
    if table["suffix"] is not None:
        sets.append(table["suffix"])
    return sets


def split_cycles(points, inverse):
    table = SEGMENTS[(points, inverse)]
    half = points // 2

    def where(index):
        return split_address(points, inverse, index)

    def pair_cycle(first, second):
        reads = [
            Read(0, where(first)),
            Read(1, where(points - first)),
            Read(2, where(second)),
            Read(3, where(points - second)),
        ]
        angle = [split_angle(points, first), None, split_angle(points, second)]
        return Cycle(MODE_SPLIT, reads, angle)

    cycles = []

    # Direct segments
    for q_step, b_step, d_step, d_values, q_count in table["direct"]:
        for q in range(q_count):
            for b in (0, 1):
                for d in d_values:
                    k = q * q_step + b * b_step + d * d_step
                    cycles.append(pair_cycle(k, k + 2 * b_step))

    # Top digit pairs
    if table["top"] is not None:
        unit = table["top"]
        for first, second in ((1, 3), (5, 7), (2, 6)):
            cycles.append(pair_cycle(first * unit, second * unit))

    # Chain, opened by the two singletons
    hold_sets = chain_hold_sets(table)
    previous = (None, None)
    for step in range(len(hold_sets) + 1):
        cycle = Cycle(MODE_SPLIT)
        if step == 0:
            cycle.reads.append(Read(0, where(0), dup=True, pack=True))
            cycle.reads.append(Read(2, where(half), dup=True))
            cycle.angle = [split_angle(points, 0), None, split_angle(points, half)]
        else:
            for pair, k in enumerate(previous):
                if k is None:
                    continue
                cycle.reads.append(Read(2 * pair, where(k)))
                cycle.angle[2 * pair] = split_angle(points, k)
        if step < len(hold_sets):
            current = hold_sets[step]
            for pair, k in enumerate(current):
                if k is None:
                    continue
                cycle.reads.append(Read(2 * pair + 1, where(points - k), hold=True))
            previous = current
        cycles.append(cycle)
    return cycles


# ============================================================================
# Whole transform
# ============================================================================

def pass_list(points, inverse):
    radix = []
    for shift in radix_shifts(points):
        radix.append(("R4 s%d" % shift, radix4_pass(points, shift)))
    if points == 2048:
        radix.insert(0, ("R2", radix2_pass(points)))
    split = ("SPLIT", split_cycles(points, inverse))
    return [split] + radix if inverse else radix + [split]


def transform_cycles(points, inverse, turnaround=TURNAROUND, passes=None):
    # Read cycles of the transform, idle turnaround included; returns the
    # cycle list and the index of the first cycle of every pass
    if passes is None:
        passes = pass_list(points, inverse)
    stream = []
    starts = []
    for number, (name, cycles) in enumerate(passes):
        if number:
            stream.extend(Cycle() for _ in range(turnaround))
        starts.append(len(stream))
        stream.extend(cycles)
    return stream, starts


# ============================================================================
# Address generator outputs
# ============================================================================

OUTPUT_FIELDS = (
    "rd_en", "rd_addr", "rd_lane", "rd_hold", "rd_dup", "rd_pack",
    "op_valid", "op_mode", "op_inverse", "tw_u", "tw_en", "busy", "done",
)


def bank_outputs(points, inverse, cycle):
    out = dict(
        rd_en=[0] * 4, rd_addr=[0] * 4, rd_lane=[0] * 4, rd_hold=[0] * 4,
        rd_dup=[0] * 4, rd_pack=[0] * 4, op_valid=0, op_mode=0,
        op_inverse=0, tw_u=[0] * 3, tw_en=[0] * 3,
    )
    if cycle.idle:
        return out
    for read in cycle.reads:
        bank = bank_of(points, read.address)
        if out["rd_en"][bank]:
            raise ValueError("two reads of bank %d in one cycle" % bank)
        out["rd_en"][bank] = 1
        out["rd_addr"][bank] = row_of(points, read.address)
        out["rd_lane"][bank] = read.lane
        out["rd_hold"][bank] = int(read.hold)
        out["rd_dup"][bank] = int(read.dup)
        out["rd_pack"][bank] = int(read.pack)
    out["op_valid"] = 1
    out["op_mode"] = cycle.mode
    out["op_inverse"] = int(inverse)
    for index, angle in enumerate(cycle.angle):
        if angle is not None:
            out["tw_u"][index] = angle
            out["tw_en"][index] = 1
    return out


def emit(points, inverse, stream=None):
    # Outputs sampled at every edge after the start edge, up to the done edge
    if stream is None:
        stream, _ = transform_cycles(points, inverse)
    idle = bank_outputs(points, inverse, Cycle())
    records = []
    for _ in range(START_LATENCY - 1):
        records.append(dict(idle, busy=1, done=0))
    for cycle in stream:
        records.append(dict(bank_outputs(points, inverse, cycle), busy=1, done=0))
    for _ in range(DONE_DELAY - 1):
        records.append(dict(idle, busy=1, done=0))
    records.append(dict(idle, busy=0, done=1))
    return records


def format_record(record):
    words = [
        "%x" % sum(bit << bank for bank, bit in enumerate(record["rd_en"])),
        " ".join("%03x" % value for value in record["rd_addr"]),
        "".join("%d" % value for value in record["rd_lane"]),
        "%x" % sum(bit << bank for bank, bit in enumerate(record["rd_hold"])),
        "%x" % sum(bit << bank for bank, bit in enumerate(record["rd_dup"])),
        "%x" % sum(bit << bank for bank, bit in enumerate(record["rd_pack"])),
        "%d%d%d" % (record["op_valid"], record["op_mode"], record["op_inverse"]),
        " ".join("%04x" % value for value in record["tw_u"]),
        "%x" % sum(bit << index for index, bit in enumerate(record["tw_en"])),
        "%d%d" % (record["busy"], record["done"]),
    ]
    return " ".join(words)


# ============================================================================
# Slot length
# ============================================================================

# A slot adds two cycles of launch and end to start to done (7,260 measured
# in the full part's workload against 7,258)
SLOT_EDGES = 2


def start_to_done(points, turnaround=TURNAROUND):
    # Cycles from the start edge to the done edge, both counted, of the
    # longer direction
    lengths = []
    for inverse in (False, True):
        stream, _ = transform_cycles(points, inverse, turnaround)
        lengths.append(len(emit(points, inverse, stream)) + 1)
    return max(lengths)


def slot_cycles(points, turnaround=TURNAROUND):
    return start_to_done(points, turnaround) + SLOT_EDGES


# ============================================================================
# Fill and drain
# ============================================================================

def fill_addresses(points):
    # Word addresses written by each input beat, lane order
    return [[4 * beat + lane for lane in range(4)] for beat in range(points // 4)]


def drain_addresses(points):
    return [[output_address(points, 4 * beat + lane) for lane in range(4)]
            for beat in range(points // 4)]


# ============================================================================
# Datapath view of the schedule
# ============================================================================

@dataclass
class Operation:
    cycle:   int
    mode:    int
    group:   int
    sources: list
    angle:   list
    dup:     bool = False
    pack:    bool = False


class ScheduleError(Exception):
    pass


def decode(points, records, first=0):
    # Rebuild the operations the datapath performs from the per-bank outputs.
    # sources holds (address, read cycle) per lane of the group.
    operations = []
    holding = [None, None]
    for offset, record in enumerate(records):
        cycle = first + offset
        lanes = {}
        holds = {}
        if not record["op_valid"]:
            if any(record["rd_en"]) or any(holding):
                raise ScheduleError("cycle %d: read or pending hold while idle" % cycle)
            continue
        mode = record["op_mode"]
        for bank in range(BANKS):
            if not record["rd_en"][bank]:
                continue
            address = address_of(points, bank, record["rd_addr"][bank])
            lane = record["rd_lane"][bank]
            entry = dict(address=address, cycle=cycle,
                         dup=record["rd_dup"][bank], pack=record["rd_pack"][bank])
            target = holds if record["rd_hold"][bank] else lanes
            if lane in target:
                raise ScheduleError("cycle %d: lane %d fed twice" % (cycle, lane))
            target[lane] = entry
        angle = [record["tw_u"][index] if record["tw_en"][index] else None
                 for index in range(3)]

        if mode == MODE_R4:
            if holds or any(holding) or sorted(lanes) != [0, 1, 2, 3]:
                raise ScheduleError("cycle %d: radix-4 needs four live lanes" % cycle)
            if any(lanes[lane]["dup"] or lanes[lane]["pack"] for lane in lanes):
                raise ScheduleError("cycle %d: dup or pack outside split" % cycle)
            sources = [(lanes[lane]["address"], cycle) for lane in range(4)]
            operations.append(Operation(cycle, mode, 0, sources, angle))
            continue

        if mode == MODE_R2 and (holds or any(holding)):
            raise ScheduleError("cycle %d: hold outside split" % cycle)

        for group in (0, 1):
            low, high = 2 * group, 2 * group + 1
            live = {lane: lanes[lane] for lane in (low, high) if lane in lanes}
            stored = holding[group]
            holding[group] = None
            multiplier = 2 * group
            if stored is not None:
                if stored["lane"] in live or len(live) != 1:
                    raise ScheduleError("cycle %d: held word of group %d not completed"
                                        % (cycle, group))
                live[stored["lane"]] = stored
            if not live:
                if angle[multiplier] is not None:
                    raise ScheduleError("cycle %d: twiddle without operation" % cycle)
                continue
            dup = any(entry["dup"] for entry in live.values())
            pack = any(entry["pack"] for entry in live.values())
            if mode == MODE_R2 and (dup or pack):
                raise ScheduleError("cycle %d: dup or pack in radix-2" % cycle)
            if dup:
                if len(live) != 1:
                    raise ScheduleError("cycle %d: dup word shares its group" % cycle)
                entry = list(live.values())[0]
                sources = [(entry["address"], entry["cycle"]), None]
            else:
                if sorted(live) != [low, high]:
                    raise ScheduleError("cycle %d: group %d incomplete" % (cycle, group))
                sources = [(live[low]["address"], live[low]["cycle"]),
                           (live[high]["address"], live[high]["cycle"])]
                if pack:
                    raise ScheduleError("cycle %d: pack without dup" % cycle)
            if angle[multiplier] is None:
                raise ScheduleError("cycle %d: group %d has no twiddle" % (cycle, group))
            operations.append(Operation(cycle, mode, group, sources,
                                        [angle[multiplier]], dup, pack))

        for lane, entry in holds.items():
            group = lane // 2
            if mode != MODE_SPLIT or holding[group] is not None or entry["dup"]:
                raise ScheduleError("cycle %d: bad hold on lane %d" % (cycle, lane))
            holding[group] = dict(entry, lane=lane)

        if angle[1] is not None and mode != MODE_R4:
            raise ScheduleError("cycle %d: multiplier 2 enabled outside radix-4" % cycle)
    if any(holding):
        raise ScheduleError("schedule ends with a held word")
    return operations
