#!/usr/bin/env python3
# ------------------------------------------------------------------
# worst_paths.py  Worst setup and hold path of a sign-off run
# ------------------------------------------------------------------
"""Print the worst max and min path of every mode and corner in a
sign-off run's timing folder, and the worst of each over all."""

import argparse
import pathlib
import re
import sys

# Asynchronous set and reset pins of the kit's flops
ASYNC_PINS = {"RESET_B", "SET_B"}

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END   = re.compile(r"^Endpoint: (\S+)")
CHECK      = re.compile(r"^\s+\((.*) check against")
ARRIVAL    = re.compile(r"^\s+[-\d.]+\s+data arrival time")
PIN        = re.compile(r"^[\s\d.-]+[\^v] (\S+) \(")
SLACK      = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(report):
    kind = report.stem
    paths = []
    start = end = check = pin = last_pin = None
    for line in report.read_text().splitlines():
        if match := PIN.match(line):
            last_pin = match.group(1)
        elif ARRIVAL.match(line) and pin is None:
            pin = last_pin
        if match := PATH_START.match(line):
            start, end, check, pin = match.group(1), None, kind, None
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := CHECK.match(line):
            check = match.group(1)
        elif match := SLACK.match(line):
            if start is None or end is None:
                raise ValueError(f"{report}: slack without a start and end point")
            if pin and pin.rsplit("/", 1)[-1] in ASYNC_PINS:
                check = {"setup": "recovery", "hold": "removal"}.get(check, check)
            paths.append((float(match.group(1)), start, pin or end, check))
            start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="the run's timing folder (MODE/CORNER/*.rpt)")
    args = parser.parse_args()

    worst = {}
    reports = sorted(args.timing.glob("*/*/setup.rpt")) + sorted(args.timing.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"worst_paths.py: no setup.rpt or hold.rpt under {args.timing}")
    for report in reports:
        kind = report.stem
        mode, corner = report.parent.parent.name, report.parent.name
        paths = read_paths(report)
        if not paths:
            sys.exit(f"worst_paths.py: no path in {report}")
        slack, start, end, check = min(paths)
        print(f"{kind:5}  {mode:5}  {corner:16}  {slack:+.3f}  {check:8}  {start} -> {end}")
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, mode, corner, start, end, check)
    for kind, (slack, mode, corner, start, end, check) in sorted(worst.items(), reverse=True):
        print(f"worst {kind}: {slack:+.3f} ns, {check}, mode {mode}, corner {corner}, from {start} to {end}")


if __name__ == "__main__":
    main()
