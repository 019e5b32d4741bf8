#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_traces.py  Compare the traces of two side-by-side runs
# ------------------------------------------------------------------
"""Usage: compare_traces.py EXPECT.json LEFT_TRACE RIGHT_TRACE [--ids LEFT RIGHT]

Exits 0 only when both runs finished without error, each trace holds at
least the beats and reads that the stimulus asks for, and every output
beat, bus transfer and the end cycle agree."""

import argparse
import json
import re
import sys

STREAMS = ("rx_tone", "tx_samp")
SHOWN_FAULTS = 12

LINE = re.compile(
    r"^(?:BEAT (?P<stream>rx_tone|tx_samp) (?P<cycle>\d+) (?P<data>[0-9a-f]{32})"
    r"|(?P<kind>READ|WRITE) (?P<bus_cycle>\d+) (?P<address>[0-9a-f]{4}) (?P<word>[0-9a-f]{8}) (?P<response>OKAY|ERROR)"
    r"|END (?P<end_dsp>\d+) (?P<end_hclk>\d+) errors (?P<errors>\d+))$")


def read_trace(path):
    trace = {"beats": {stream: [] for stream in STREAMS}, "bus": [], "notes": [], "end": None, "faults": []}
    try:
        handle = open(path)
    except OSError as error:
        trace["faults"].append(f"cannot read the trace: {error}")
        return trace
    with handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.startswith("# "):
                trace["notes"].append(text[2:])
                if text.startswith("# ERROR"):
                    trace["faults"].append(f"line {number}: {text[2:]}")
                continue
            match = LINE.match(text)
            if not match:
                trace["faults"].append(f"line {number} not understood: {text[:80]!r}")
                continue
            if trace["end"] is not None:
                trace["faults"].append(f"line {number} follows the END line")
            if match["stream"]:
                trace["beats"][match["stream"]].append((int(match["cycle"]), match["data"], number))
            elif match["kind"]:
                trace["bus"].append((match["kind"], int(match["bus_cycle"]), match["address"], match["word"],
                                     match["response"], number))
            else:
                trace["end"] = (int(match["end_dsp"]), int(match["end_hclk"]), int(match["errors"]))
    if trace["end"] is None:
        trace["faults"].append("no END line, the run did not finish")
    elif trace["end"][2] != 0:
        trace["faults"].append(f"the run ended with {trace['end'][2]} errors")
    return trace


def check_length(name, trace, expect):
    faults = []
    for stream in STREAMS:
        count = len(trace["beats"][stream])
        need = expect["min_beats"][stream]
        if count < need:
            faults.append(f"{name}: {count} {stream} beats, at least {need} expected")
        zeros = sum(1 for beat in trace["beats"][stream] if int(beat[1], 16) == 0)
        if count and 2 * zeros > count:
            faults.append(f"{name}: {zeros} of {count} {stream} beats are zero")
    reads = sum(1 for transfer in trace["bus"] if transfer[0] == "READ")
    writes = sum(1 for transfer in trace["bus"] if transfer[0] == "WRITE")
    if reads != expect["min_reads"] or writes != expect["writes"]:
        faults.append(f"{name}: {reads} reads and {writes} writes, {expect['min_reads']} and "
                      f"{expect['writes']} expected")
    return faults


def first_difference(left, right, show):
    for index, (one, other) in enumerate(zip(left, right)):
        if one[:-1] != other[:-1]:
            return f"item {index}: left line {one[-1]}: {show(one)}\n    right line {other[-1]}: {show(other)}"
    if len(left) != len(right):
        return f"{len(left)} items against {len(right)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare the traces of two side-by-side runs")
    parser.add_argument("expect")
    parser.add_argument("left")
    parser.add_argument("right")
    parser.add_argument("--ids", nargs=2, metavar=("LEFT", "RIGHT"), help="ID that each run must read")
    options = parser.parse_args()

    with open(options.expect) as handle:
        expect = json.load(handle)

    faults = []
    traces = []
    for name, path in (("left", options.left), ("right", options.right)):
        trace = read_trace(path)
        faults += [f"{name}: {fault}" for fault in trace["faults"]]
        faults += check_length(name, trace, expect)
        for note in trace["notes"]:
            if note.startswith(("ID ", "CTRL ")):
                print(f"{name} {note}")
        if f"stimulus seed {expect['seed']}" not in trace["notes"]:
            faults.append(f"{name}: the trace does not come from stimulus seed {expect['seed']}")
        traces.append(trace)
    left, right = traces

    if options.ids:
        for name, trace, wanted in (("left", left, options.ids[0]), ("right", right, options.ids[1])):
            read = [note.split()[1] for note in trace["notes"] if note.startswith("ID ")]
            if read != [wanted.lower().replace("0x", "").replace("_", "")]:
                faults.append(f"{name}: ID read {read}, {wanted} expected")

    differences = 0
    for stream in STREAMS:
        text = first_difference(left["beats"][stream], right["beats"][stream],
                                lambda beat: f"cycle {beat[0]} data {beat[1]}")
        if text:
            differences += 1
            print(f"first {stream} difference, {text}")
    text = first_difference(left["bus"], right["bus"],
                            lambda transfer: f"{transfer[0]} at hclk cycle {transfer[1]}, address {transfer[2]}, "
                                             f"data {transfer[3]}, {transfer[4]}")
    if text:
        differences += 1
        print(f"first bus difference, {text}")
    if left["end"] and right["end"] and left["end"][:2] != right["end"][:2]:
        differences += 1
        print(f"end cycles differ: {left['end'][:2]} against {right['end'][:2]}")

    for name, trace in (("left", left), ("right", right)):
        reads = sum(1 for transfer in trace["bus"] if transfer[0] == "READ")
        cycles = trace["end"][0] if trace["end"] else "no end"
        print(f"{name}: " + ", ".join(f"{len(trace['beats'][stream])} {stream}" for stream in STREAMS)
              + f" beats, {reads} register reads, {len(trace['bus']) - reads} writes, dsp_clk cycles {cycles}")

    for fault in faults[:SHOWN_FAULTS]:
        print(f"FAULT {fault}")
    if len(faults) > SHOWN_FAULTS:
        print(f"FAULT and {len(faults) - SHOWN_FAULTS} more")
    if faults or differences:
        print(f"SIDE BY SIDE FAIL: {differences} lists differ, {len(faults)} faults")
        sys.exit(1)
    print("SIDE BY SIDE PASS")


if __name__ == "__main__":
    main()
