#!/usr/bin/env python3
# ------------------------------------------------------------------
# stil_read.py  STIL pattern reader for the netlist pattern bench
# ------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.VERBOSE | re.DOTALL)

SHA = re.compile(r"netlist sha256 ([0-9a-f]{64})")
QUOTED = re.compile(r'"([^"]*)"|([^\s+"]+)')

# Bit strings of the bench's vectors
LEVELS = str.maketrans("01P", "010")
PULSES = str.maketrans("01P", "001")
CARES = str.maketrans("LHX", "110")
EXPECTS = str.maketrans("LHX", "010")
CARES_OF_BITS = str.maketrans("01X", "110")
EXPECTS_OF_BITS = str.maketrans("01X", "010")


class StilError(Exception):
    pass


# ==================================================================
# Syntax
# ==================================================================

class Statement:
    def __init__(self, words, block):
        self.words = words
        self.block = block

    @property
    def keyword(self):
        return self.words[0] if self.words else None


def tokens_of(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise StilError(f"unreadable text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment"):
            continue
        yield kind, match.group(kind)
    if position != len(text):
        raise StilError(f"unreadable text at offset {position}")


def parse(text):
    """Statements as words and an optional block. A statement ends at a
    semicolon or at the closing brace of its block."""
    stack = [[]]
    words = []
    pending = []
    annotations = []
    for kind, value in tokens_of(text):
        if kind == "annotation":
            annotations.append(value)
            continue
        if value == "{" and kind == "punct":
            pending.append(words)
            stack.append([])
            words = []
        elif value == "}" and kind == "punct":
            if words:
                raise StilError(f"statement {' '.join(words)} has no semicolon")
            if len(stack) == 1:
                raise StilError("closing brace without a block")
            block = stack.pop()
            stack[-1].append(Statement(pending.pop(), block))
        elif value == ";" and kind == "punct":
            stack[-1].append(Statement(words, None))
            words = []
        else:
            words.append(value)
    if len(stack) != 1 or words:
        raise StilError("file ends inside a statement or block")
    return stack[0], annotations


def name_of(word):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def expand_data(words):
    """Vector data with \\rN repeats, as one string of characters."""
    data = []
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("\\r"):
            count = int(word[2:])
            if index + 1 >= len(words):
                raise StilError(f"repeat {word} has nothing to repeat")
            data.append(words[index + 1] * count)
            index += 2
        else:
            data.append(word)
            index += 1
    return "".join(data)


# ==================================================================
# Declarations
# ==================================================================

class Waveform:
    """Input level, positive pulse or strobe of one character."""

    def __init__(self, kind, value, times):
        self.kind = kind
        self.value = value
        self.times = times


class Stil:
    def __init__(self, text):
        statements, annotations = parse(text)
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.burst_patterns = []
        self.sha = None
        for annotation in annotations:
            match = SHA.search(annotation)
            if match:
                self.sha = match.group(1)

        if not statements or statements[0].words[:2] != ["STIL", "1.0"]:
            raise StilError("first statement is not STIL 1.0")
        for statement in statements[1:]:
            reader = getattr(self, f"_read_{statement.keyword}", None)
            if reader is None:
                raise StilError(f"block {statement.keyword} is not read")
            reader(statement)
        if not self.chains:
            raise StilError("no ScanStructures")

    def _read_Header(self, statement):
        return

    def _read_Signals(self, statement):
        for entry in statement.block:
            name = name_of(entry.words[0])
            direction = entry.words[1]
            if direction not in ("In", "Out"):
                raise StilError(f"signal {name} is {direction}")
            self.signals[name] = direction
            self.order.append(name)

    def members(self, words):
        """Signals of a reference such as "a" + "b", or of a quoted
        expression '"a" + "b"', with groups expanded."""
        names = []
        for word in words:
            if word.startswith("'"):
                parts = [quoted or bare for quoted, bare in QUOTED.findall(word[1:-1])]
            else:
                parts = [name_of(word)]
            for part in parts:
                if part == "+":
                    continue
                if part in self.groups:
                    names.extend(self.groups[part])
                elif part in self.signals:
                    names.append(part)
                else:
                    raise StilError(f"{part} is no signal or group")
        return names

    def _read_SignalGroups(self, statement):
        for entry in statement.block:
            name = name_of(entry.words[0])
            if entry.words[1] != "=":
                raise StilError(f"group {name} has no expression")
            self.groups[name] = self.members(entry.words[2:])

    def _read_Timing(self, statement):
        for table in statement.block:
            if table.keyword != "WaveformTable":
                raise StilError(f"Timing holds {table.keyword}")
            period = None
            waveforms = {}
            for entry in table.block:
                if entry.keyword == "Period":
                    period = time_of(entry.words[1])
                elif entry.keyword == "Waveforms":
                    for definition in entry.block:
                        names = self.members(definition.words)
                        for characters in definition.block:
                            for character, waveform in waveforms_of(characters):
                                for name in names:
                                    waveforms[(name, character)] = waveform
            if period is None:
                raise StilError(f"waveform table {table.words[1]} has no period")
            self.tables[name_of(table.words[1])] = (period, waveforms)

    def _read_ScanStructures(self, statement):
        for entry in statement.block:
            chain = {"name": name_of(entry.words[1]), "cells": [], "flags": []}
            for item in entry.block:
                words = item.words
                if item.keyword == "ScanCells":
                    flag = 0
                    for word in words[1:]:
                        if word == "!":
                            flag = 1
                            continue
                        if word.startswith("!"):
                            flag, word = 1, word[1:]
                        chain["cells"].append(name_of(word))
                        chain["flags"].append(flag)
                        flag = 0
                elif item.keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[item.keyword] = name_of(words[1])
                elif item.keyword in ("ScanLength", "ScanInversion"):
                    chain[item.keyword] = int(words[1])
            for key in ("ScanIn", "ScanOut", "ScanLength", "ScanInversion", "ScanMasterClock"):
                if key not in chain:
                    raise StilError(f"chain {chain['name']} has no {key}")
            if chain["ScanLength"] != len(chain["cells"]):
                raise StilError(f"chain {chain['name']} is {chain['ScanLength']} long with {len(chain['cells'])} cells")
            self.chains.append(chain)

    def _read_Procedures(self, statement):
        for entry in statement.block:
            self.procedures[name_of(entry.words[0])] = entry.block

    def _read_MacroDefs(self, statement):
        for entry in statement.block:
            self.macros[name_of(entry.words[0])] = entry.block

    def _read_PatternBurst(self, statement):
        for entry in statement.block:
            if entry.keyword == "PatList":
                self.burst_patterns += [name_of(item.words[0]) for item in entry.block]

    def _read_PatternExec(self, statement):
        return

    def _read_Pattern(self, statement):
        self.patterns[name_of(statement.words[1])] = statement.block


def time_of(word):
    match = re.fullmatch(r"'?\s*([0-9.]+)\s*ns\s*'?", word)
    if not match:
        raise StilError(f"time {word} is not in ns")
    return float(match.group(1))


def waveforms_of(statement):
    """Characters of one waveform line with their events, such as
    01 { '0ns' D/U; } or P { '0ns' D; '30ns' U; '35ns' D; }."""
    characters = statement.words[0]
    events = []
    for entry in statement.block:
        if len(entry.words) != 2:
            raise StilError(f"waveform event {' '.join(entry.words)}")
        alternatives = entry.words[1].split("/")
        if len(alternatives) not in (1, len(characters)):
            raise StilError(f"events {entry.words[1]} for characters {characters}")
        events.append((time_of(entry.words[0]), alternatives))
    for position, character in enumerate(characters):
        sequence = [(time, alternatives[position if len(alternatives) > 1 else 0]) for time, alternatives in events]
        yield character, classify(character, sequence)


def classify(character, sequence):
    kinds = [event for _, event in sequence]
    times = [time for time, _ in sequence]
    if kinds in (["D"], ["U"]):
        return Waveform("level", "0" if kinds == ["D"] else "1", times)
    if kinds == ["D", "U", "D"]:
        return Waveform("pulse", "P", times)
    if len(kinds) == 2 and kinds[0] == "X" and kinds[1] in ("L", "H", "X"):
        return Waveform("strobe", kinds[1], times)
    raise StilError(f"waveform {character} with events {' '.join(kinds)} is not read")


# ==================================================================
# Pattern execution
# ==================================================================

class Segment:
    """Tester cycles of one vector, or of one run of a Shift block. A
    shift run keeps the values that move from cycle to cycle as columns,
    one string per signal, over a base that holds the others."""

    __slots__ = ("table", "base", "columns", "length", "shift", "label")

    def __init__(self, table, base, columns, length, shift, label):
        self.table = table
        self.base = base
        self.columns = columns
        self.length = length
        self.shift = shift
        self.label = label


class Machine:
    """Runs the pattern and every call and macro in it into segments."""

    def __init__(self, stil):
        self.stil = stil
        self.position = {name: index for index, name in enumerate(stil.order)}
        self.state = [None] * len(stil.order)
        self.table = None
        self.segments = []
        self.shifts = 0
        self.label = None

    def run(self, name):
        self.block(self.stil.patterns[name], {})

    def targets(self, words):
        """Signals of an assignment with their characters."""
        if len(words) < 3 or words[1] != "=":
            raise StilError(f"assignment {' '.join(words)}")
        names = self.stil.members([words[0]])
        data = expand_data(words[2:])
        if len(data) != len(names):
            raise StilError(f"{name_of(words[0])} takes {len(names)} characters, given {len(data)}")
        return name_of(words[0]), list(zip(names, data))

    def assign(self, words, arguments):
        reference, pairs = self.targets(words)
        for name, character in pairs:
            if character == "#":
                character = self.take(self.key(name, reference, arguments), arguments)
            self.state[self.position[name]] = character

    @staticmethod
    def key(name, reference, arguments):
        for key in (name, reference):
            if key in arguments:
                return key
        raise StilError(f"no data for {name} in this call")

    @staticmethod
    def take(key, arguments):
        queue = arguments[key]
        if queue["position"] >= len(queue["data"]):
            raise StilError(f"data of {key} runs out")
        queue["position"] += 1
        return queue["data"][queue["position"] - 1]

    def emit(self, columns, length, shift):
        if self.table is None:
            raise StilError("vector before any waveform table")
        self.segments.append(Segment(self.table, list(self.state), columns, length, shift, self.label))
        self.label = None

    def block(self, statements, arguments):
        for statement in statements:
            words = statement.words
            if len(words) >= 2 and words[1] == ":":
                self.label = name_of(words[0])
                words = words[2:]
            keyword = words[0] if words else None
            if keyword == "W":
                self.table = name_of(words[1])
                if self.table not in self.stil.tables:
                    raise StilError(f"no waveform table {self.table}")
            elif keyword in ("V", "Vector"):
                for entry in statement.block:
                    self.assign(entry.words, arguments)
                self.emit({}, 1, None)
            elif keyword in ("C", "Condition"):
                for entry in statement.block:
                    self.assign(entry.words, arguments)
            elif keyword == "Shift":
                self.run_shift(statement.block, arguments)
            elif keyword in ("Call", "Macro"):
                self.call(keyword, name_of(words[1]), statement.block or [])
            elif keyword == "Loop":
                for _ in range(int(words[1])):
                    self.block(statement.block, arguments)
            else:
                raise StilError(f"pattern statement {' '.join(words)} is not read")

    def call(self, keyword, name, entries):
        table = self.stil.procedures if keyword == "Call" else self.stil.macros
        if name not in table:
            raise StilError(f"{keyword} of undefined {name}")
        arguments = {name_of(entry.words[0]): {"data": expand_data(entry.words[2:]), "position": 0}
                     for entry in entries}
        self.block(table[name], arguments)
        for key, queue in arguments.items():
            if queue["position"] != len(queue["data"]):
                raise StilError(f"{keyword} {name} leaves {len(queue['data']) - queue['position']} characters of {key}")

    def run_shift(self, block, arguments):
        """A Shift block of one vector repeats until its data is used up.
        Each # takes the next character of its signal's data, or of its
        group's, so every signal's column is a slice of that data."""
        if len(block) != 1 or block[0].keyword not in ("V", "Vector"):
            raise StilError("a Shift block of other than one vector is not read")
        moving = {}
        for entry in block[0].block:
            reference, pairs = self.targets(entry.words)
            for name, character in pairs:
                if character == "#":
                    moving.setdefault(self.key(name, reference, arguments), []).append(self.position[name])
                else:
                    self.state[self.position[name]] = character
        if not moving:
            raise StilError("a Shift block without scan data")
        counts = set()
        for key, positions in moving.items():
            queue = arguments[key]
            remaining = len(queue["data"]) - queue["position"]
            if remaining % len(positions):
                raise StilError(f"data of {key} does not fill whole shift cycles")
            counts.add(remaining // len(positions))
        if len(counts) != 1 or 0 in counts:
            raise StilError(f"shift data of unequal lengths, {sorted(counts)} cycles")
        length = counts.pop()
        columns = {}
        for key, positions in moving.items():
            queue = arguments[key]
            width = len(positions)
            start = queue["position"]
            for offset, position in enumerate(positions):
                columns[position] = queue["data"][start + offset:start + length * width:width]
                self.state[position] = columns[position][-1]
            queue["position"] += length * width
        self.emit(columns, length, self.shifts)
        self.shifts += 1


# ==================================================================
# Vectors of the bench
# ==================================================================

class Patterns:
    """The cycles of the pattern, cut into the flush and the capture
    patterns, with each chain's load and unload per flop. Lines hold one
    character per signal in the order of the Signals block: 0, 1 or P
    for inputs, L, H or X for outputs."""

    def __init__(self, path):
        self.stil = Stil(Path(path).read_text())
        names = self.stil.burst_patterns or list(self.stil.patterns)
        machine = Machine(self.stil)
        for name in names:
            machine.run(name)
        self.segments = machine.segments
        self.position = machine.position
        self.inputs = [name for name in self.stil.order if self.stil.signals[name] == "In"]
        self.outputs = [name for name in self.stil.order if self.stil.signals[name] == "Out"]
        self.input_positions = [self.position[name] for name in self.inputs]
        self.output_positions = [self.position[name] for name in self.outputs]
        self.flops = [cell for chain in self.stil.chains for cell in chain["cells"]]
        self.timing = self._timing()
        self.meaning = {table: [{character: waveform.value for (name, character), waveform in waveforms.items()
                                 if name == signal} for signal in self.stil.order]
                        for table, (_, waveforms) in self.stil.tables.items()}
        self._cut()

    def _timing(self):
        found = {"level": set(), "pulse": set(), "strobe": set()}
        periods = set()
        for period, waveforms in self.stil.tables.values():
            periods.add(period)
            for waveform in waveforms.values():
                found[waveform.kind].add(tuple(waveform.times))
        if len(periods) != 1 or any(len(times) != 1 for times in found.values()):
            raise StilError("the bench takes one period, one input edge, one pulse and one strobe time")
        period = periods.pop()
        (edge,), = found["level"]
        (start, rise, fall), = found["pulse"]
        (mask, strobe), = found["strobe"]
        if not (edge == start == mask < strobe < rise < fall < period):
            raise StilError(f"strobe at {strobe} ns is not between the input edge and the clock edge at {rise} ns")
        return {"period": period, "input": edge, "strobe": strobe, "rise": rise, "fall": fall}

    # Canonical values
    def _value(self, segment, position, character):
        value = self.meaning[segment.table][position].get(character) if character is not None else None
        if value is None:
            raise StilError(f"{self.stil.order[position]} has no waveform for {character}")
        return value

    def column(self, segment, position):
        data = segment.columns.get(position)
        if data is None:
            return self._value(segment, position, segment.base[position]) * segment.length
        meaning = self.meaning[segment.table][position]
        stray = set(data) - set(meaning)
        if stray:
            raise StilError(f"{self.stil.order[position]} has no waveform for {''.join(sorted(stray))}")
        return data.translate(str.maketrans(meaning))

    def lines(self, segment):
        base = [self._value(segment, position, character) if position not in segment.columns else "?"
                for position, character in enumerate(segment.base)]
        columns = {position: self.column(segment, position) for position in segment.columns}
        for cycle in range(segment.length):
            for position, data in columns.items():
                base[position] = data[cycle]
            yield "".join(base)

    def _cut(self):
        """Shift runs and the vectors between them. A capture is loaded by
        the shift before it and unloaded by the one after it. A shift run
        that neither loads nor unloads a capture is a flush."""
        self.shift_runs = []
        self.captures = []
        self.setup = []
        between = []
        for segment in self.segments:
            if segment.shift is None:
                (between if self.shift_runs else self.setup).append(segment)
                continue
            if between:
                self.captures.append({"segments": between, "load": len(self.shift_runs) - 1,
                                      "unload": len(self.shift_runs)})
                between = []
            self.shift_runs.append(segment)
        if between:
            raise StilError("the pattern ends with a capture that is never unloaded")
        if not self.captures:
            raise StilError("no capture pattern")
        used = {capture["load"] for capture in self.captures} | {capture["unload"] for capture in self.captures}
        self.flush_runs = [number for number in range(len(self.shift_runs)) if number not in used]

    def _chain_positions(self):
        positions = []
        for chain in self.stil.chains:
            to_flop = []
            parity = 0
            for flag in chain["flags"]:
                parity ^= flag
                to_flop.append(parity)
            extra = chain["ScanInversion"] ^ parity
            to_out = [parity ^ value ^ extra for value in to_flop]
            positions.append((chain, self.position[chain["ScanIn"]], self.position[chain["ScanOut"]],
                              self.position[chain["ScanMasterClock"]], to_flop, to_out))
        return positions

    def load_of(self, run):
        segment = self.shift_runs[run]
        bits = []
        for chain, scan_in, _, clock, to_flop, _ in self._chain_positions():
            length = len(chain["cells"])
            if segment.length < length:
                raise StilError(f"{segment.length} shifts cannot load chain {chain['name']}")
            if set(self.column(segment, clock)) != {"P"}:
                raise StilError(f"chain {chain['name']} clock is not pulsed in every shift cycle")
            data = self.column(segment, scan_in)
            for position in range(length):
                value = data[segment.length - 1 - position]
                if value not in "01":
                    raise StilError(f"chain {chain['name']} scan-in value {value}")
                bits.append(str(int(value) ^ to_flop[position]))
        return "".join(bits)

    def unload_of(self, run):
        segment = self.shift_runs[run]
        bits = []
        for chain, _, scan_out, _, _, to_out in self._chain_positions():
            length = len(chain["cells"])
            if segment.length < length:
                raise StilError(f"{segment.length} shifts cannot unload chain {chain['name']}")
            data = self.column(segment, scan_out)
            for position in range(length):
                value = data[length - 1 - position]
                bits.append("X" if value == "X" else str(int(value == "H") ^ to_out[position]))
        return "".join(bits)

    def capture_lines(self, capture):
        return [line for segment in capture["segments"] for line in self.lines(segment)]

    def event_of(self, lines):
        """Inputs pulsed or changed within a capture, for messages."""
        names = []
        for position, name in enumerate(self.stil.order):
            values = {line[position] for line in lines}
            if "P" in values or (self.stil.signals[name] == "In" and len(values) > 1):
                names.append(name)
        return "+".join(names) or "none"

    def cycles(self):
        return sum(segment.length for segment in self.segments)

    # Files
    def header(self):
        timing = self.timing
        return [f"# inputs {len(self.inputs)} outputs {len(self.outputs)} flops {len(self.flops)}",
                f"T {timing['period']:g} {timing['input']:g} {timing['strobe']:g} {timing['rise']:g} {timing['fall']:g}"]

    def vector(self, line):
        """A cycle as four bit strings, first signal first: input levels,
        inputs pulsed, outputs compared and their expected values."""
        inputs = "".join(line[position] for position in self.input_positions)
        outputs = "".join(line[position] for position in self.output_positions)
        if set(inputs) - set("01P") or set(outputs) - set("LHX"):
            raise StilError("an input is strobed or an output driven")
        return (f"V {inputs.translate(LEVELS)} {inputs.translate(PULSES)} "
                f"{outputs.translate(CARES)} {outputs.translate(EXPECTS)}")

    @staticmethod
    def expected(bits):
        return f"{bits.translate(CARES_OF_BITS)} {bits.translate(EXPECTS_OF_BITS)}"

    def parallel_lines(self):
        lines = self.header()
        for number, capture in enumerate(self.captures, start=1):
            label = self.shift_runs[capture["load"]].label or f"capture_{number}"
            cycles = self.capture_lines(capture)
            lines.append(f"P {number} {label} {self.event_of(cycles)} {len(cycles)}")
            lines.append(f"L {self.load_of(capture['load'])}")
            lines += [self.vector(line) for line in cycles]
            lines.append(f"U {self.expected(self.unload_of(capture['unload']))}")
        return lines

    def flush_lines(self):
        lines = self.header()
        lines.append("B setup")
        lines += [self.vector(line) for segment in self.setup for line in self.lines(segment)]
        for run in self.flush_runs:
            lines.append(f"B {self.shift_runs[run].label or 'flush'}")
            lines += [self.vector(line) for line in self.lines(self.shift_runs[run])]
        return lines

    def serial_lines(self, sample):
        """The flush, then each sampled capture loaded and unloaded
        through the chains. A load carries the strobes of the unload of
        the capture sampled before it, and no strobe after the flush."""
        lines = self.flush_lines()
        scan_outs = [position for _, _, position, _, _, _ in self._chain_positions()]
        previous = None
        for number in sample:
            capture = self.captures[number - 1]
            load = self.shift_runs[capture["load"]]
            unload = self.shift_runs[self.captures[previous - 1]["unload"]] if previous else None
            if unload is not None and unload.length != load.length:
                raise StilError(f"loads of patterns {previous} and {number} differ in length")
            strobes = {position: self.column(unload, position) if unload else "X" * load.length
                       for position in scan_outs}
            lines.append(f"B load {number} unload {previous or 'none'}")
            for cycle, line in enumerate(self.lines(load)):
                line = list(line)
                for position, data in strobes.items():
                    line[position] = data[cycle]
                lines.append(self.vector(line))
            lines.append(f"B capture {number}")
            lines += [self.vector(line) for line in self.capture_lines(capture)]
            previous = number
        lines.append(f"B unload {previous}")
        lines += [self.vector(line) for line in self.lines(self.shift_runs[self.captures[previous - 1]["unload"]])]
        return lines


def choose_sample(count, size, seed):
    size = min(size, count)
    return sorted(random.Random(seed).sample(range(1, count + 1), size))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sample", type=int, default=32, help="captures applied serially")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        patterns = Patterns(arguments.stil)
        sample = choose_sample(len(patterns.captures), arguments.sample, arguments.seed)
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "parallel.vec").write_text("\n".join(patterns.parallel_lines()) + "\n")
        (out / "flush.vec").write_text("\n".join(patterns.flush_lines()) + "\n")
        (out / "serial.vec").write_text("\n".join(patterns.serial_lines(sample)) + "\n")
    except (StilError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {arguments.stil}: {error}")
        sys.exit(1)
    print(f"{patterns.cycles()} cycles, {len(patterns.captures)} captures, {len(patterns.flush_runs)} flush, "
          f"{len(patterns.flops)} flops on {len(patterns.stil.chains)} chains")
    print(f"serial sample (seed {arguments.seed}): {' '.join(map(str, sample))}")


if __name__ == "__main__":
    main()
