#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_power.py  Power of the spare cells of a final layout
# ------------------------------------------------------------------
"""Sums the power that the spare cells and revision ties draw.

Reads the per-instance power reports that scripts/shelf_power.py writes
for a corner and scenario, and the cell Liberty of that corner for the
clock pin capacitance of the spare flops. The clock power of a spare flop
is its own internal power plus the switching of its clock pin's load on
the tree, C V^2 f, which the report books on the tree buffer instead.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^u_(sw|aon)\.g_spare\[\d+\]\.u_spare\.g_(\w+?)\.u_\w+$")
REVISION_TIE = re.compile(r"^u_aon\.u_ahb_regs\.u_id_rev\.g_bit\[\d\]\.u_tie_(hi|lo)$")
ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")

# Clock of each spare flop, from its generate name
FLOP_CLOCK = {"ff_dsp": "dsp_clk", "ff_hclk": "hclk"}


def clean(name):
    """Instance name without the escapes of the timer's report."""
    return name.replace("\\", "")


def read_instances(path):
    power = {}
    for line in Path(path).read_text().splitlines():
        match = ROW.match(line)
        if not match:
            continue
        try:
            values = [float(value) for value in match.groups()[:4]]
        except ValueError:
            continue
        power[clean(match.group(5))] = values
    if not power:
        sys.exit(f"spare_power: no instance rows in {path}")
    return power


def read_masters(path):
    masters = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 2:
            masters[clean(fields[0])] = fields[1]
    if not masters:
        sys.exit(f"spare_power: no masters in {path}")
    return masters


def clock_pin_pf(liberty, cells):
    text = Path(liberty).read_text()
    caps = {}
    for cell in cells:
        start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
        if not start:
            sys.exit(f"spare_power: {cell} not in {liberty}")
        pin = re.compile(r'pin\s*\(\s*"?CLK"?\s*\)').search(text, start.end())
        cap = re.compile(r"capacitance\s*:\s*([0-9.eE+-]+)").search(text, pin.end())
        caps[cell] = float(cap.group(1))
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="per-instance power report of one corner and scenario")
    parser.add_argument("masters", help="instance to cell table of the same session")
    parser.add_argument("--liberty", required=True, help="cell Liberty of the same corner")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--clock", nargs=2, action="append", metavar=("NAME", "MHZ"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    power = read_instances(arguments.instances)
    masters = read_masters(arguments.masters)
    mhz = {name: float(value) for name, value in arguments.clock}

    # Spares and ties, by domain and kind
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    flops = []
    for name, cell in masters.items():
        spare = SPARE.match(name)
        tie = REVISION_TIE.match(name)
        if not spare and not tie:
            continue
        if name not in power:
            sys.exit(f"spare_power: {name} has no row in the power report")
        internal, switching, leakage, _ = power[name]
        if spare:
            domain = spare.group(1).upper()
            kind = re.sub(r"_\d+$", "", spare.group(2))
            if kind in FLOP_CLOCK:
                flops.append((name, cell, domain, FLOP_CLOCK[kind]))
                kind = f"flop on {FLOP_CLOCK[kind]}"
        else:
            domain, kind = "AON", "revision tie"
        entry = groups[(domain, kind)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    if not flops:
        sys.exit("spare_power: no spare flop found")

    # Clock pin load of the spare flops on the tree
    caps = clock_pin_pf(arguments.liberty, sorted({cell for _, cell, _, _ in flops}))
    tree = defaultdict(float)
    for name, cell, domain, clock in flops:
        if clock not in mhz:
            sys.exit(f"spare_power: no frequency for {clock}")
        tree[domain] += caps[cell] * 1e-12 * arguments.volts ** 2 * mhz[clock] * 1e6

    lines = [f"Spare cells in {arguments.instances}", "",
             f"{'Domain':6}  {'Kind':18}  {'Cells':>5}  {'Internal mW':>11}  {'Switching mW':>12}  {'Leakage uW':>10}"]
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for (domain, kind), (count, internal, switching, leakage) in sorted(groups.items()):
        lines.append(f"{domain:6}  {kind:18}  {count:5d}  {internal * 1e3:11.4f}  {switching * 1e3:12.4f}  {leakage * 1e6:10.3f}")
        for index, value in enumerate((count, internal, switching, leakage)):
            totals[domain][index] += value
    lines.append("")
    lines.append(f"{'Domain':6}  {'Cells':>5}  {'Flop clock mW':>13}  {'Tree load mW':>12}  {'Leakage uW':>10}")
    for domain in sorted(totals):
        count, internal, switching, leakage = totals[domain]
        flop_internal = sum(groups[key][1] for key in groups if key[0] == domain and key[1].startswith("flop"))
        lines.append(f"{domain:6}  {count:5d}  {flop_internal * 1e3:13.4f}  {tree[domain] * 1e3:12.4f}  {leakage * 1e6:10.3f}")
    clock_total = sum(groups[key][1] for key in groups if key[1].startswith("flop")) + sum(tree.values())
    leakage_total = sum(value[3] for value in totals.values())
    lines.append("")
    lines.append(f"clock power of the spares {clock_total * 1e3:.4f} mW, leakage {leakage_total * 1e6:.3f} uW")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
