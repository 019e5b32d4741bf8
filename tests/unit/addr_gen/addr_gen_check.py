#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# addr_gen_check.py  Address generator log against the model schedule
# ----------------------------------------------------------------------------

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import schedule as sched


def parse(lines):
    cases = []
    current = None
    for line in lines:
        if line.startswith("CASE"):
            _, points, inverse = line.split()
            current = (int(points), bool(int(inverse)), [])
        elif line.startswith("END"):
            cases.append(current)
            current = None
        elif current is not None:
            current[2].append(line.strip())
    return cases


def compare(cases):
    failures = 0
    expected_cases = [(4096, False), (4096, True), (2048, False), (2048, True)]
    if [(points, inverse) for points, inverse, _ in cases] != expected_cases:
        print("FAIL: simulation ran cases %s" % [(p, i) for p, i, _ in cases])
        return 1
    for points, inverse, lines in cases:
        expected = [sched.format_record(record) for record in sched.emit(points, inverse)]
        name = "%d %s" % (points, "IFFT" if inverse else "FFT")
        mismatch = None
        for edge in range(max(len(lines), len(expected))):
            got = lines[edge] if edge < len(lines) else "<missing>"
            want = expected[edge] if edge < len(expected) else "<missing>"
            if got != want:
                mismatch = (edge + 1, got, want)
                break
        if mismatch is None:
            print("%-10s %5d edges match" % (name, len(expected)))
        else:
            failures += 1
            print("%-10s FAIL at edge %d after start" % (name, mismatch[0]))
            print("  rtl   %s" % mismatch[1])
            print("  model %s" % mismatch[2])
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulation log of tb_addr_gen")
    args = parser.parse_args()
    with open(args.log) as handle:
        lines = handle.read().splitlines()
    failures = compare(parse(lines))
    print("addr_gen unit test %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
