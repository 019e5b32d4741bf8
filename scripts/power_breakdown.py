#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py  Layout power by unit and clock branch
# ------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import shelf_power  # noqa: E402

SWITCHED = shelf_power.SWITCHED
ALWAYS_ON = shelf_power.ALWAYS_ON
CLOCK_PORTS = ("dsp_clk", "hclk")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
INDEX = re.compile(r"\[\d+\]")
PHYSICAL = "fill, decap, tap and antenna cells"
OFF_CLOCK = "off the clock network"
TOP_LEVEL = "top level"
TOLERANCE_MW = 2e-6


class BreakdownError(Exception):
    pass


# ==================================================================
# Layout
# ==================================================================

def hierarchical_unit(name):
    parts = name.split(".")[:-1]
    return INDEX.sub("[*]", ".".join(parts[:2])) if parts else None


def clock_network(netlist, directions, loads):
    """Clock cells with their port and branch, and the branch of every
    clocked sequential cell or macro. A branch is named by the nearest
    clock gate above it."""
    cells = {}
    sinks = {}
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            raise BreakdownError(f"no clock port {port} in the netlist")
        pending = [(port, f"{port} ungated")]
        while pending:
            net, branch = pending.pop()
            for instance, pin in loads.get(net, []):
                cell, pins = netlist.instances[instance]
                name = gate_netlist.unescape(instance.strip())
                if CLOCK_GATE.match(cell) and pin == "CLK":
                    below = name.rsplit(".", 1)[0]
                elif CLOCK_BUFFER.match(cell) and pin == "A":
                    below = branch
                elif (gate_netlist.SEQUENTIAL_CELL.match(cell) or not cell.startswith("sg13g2_")) \
                        and "CLK" in pin:
                    sinks.setdefault(name, set()).add(branch)
                    continue
                else:
                    raise BreakdownError(f"clock {port} reaches {name} ({cell}) on pin {pin}, "
                                         "which is no buffer, inverter, clock gate or clock pin")
                if name in cells:
                    raise BreakdownError(f"{name} is reached twice from the clock ports")
                cells[name] = (port, below)
                for output, net_out in pins.items():
                    if directions[cell][output] == "OUTPUT":
                        pending.append((net_out, below))
    sinks = {name: "+".join(sorted(branches)) for name, branches in sinks.items()}
    return cells, sinks


def traced_units(netlist, directions, drivers, loads, clock_cells):
    """Unit of each cell without a hierarchical name: the unit that takes
    most of its fanout, else the one that drives most of its inputs."""
    logic = {}
    for instance, (cell, pins) in netlist.instances.items():
        name = gate_netlist.unescape(instance.strip())
        if hierarchical_unit(name) or name in clock_cells:
            continue
        if gate_netlist.SEQUENTIAL_CELL.match(cell) or not cell.startswith("sg13g2_"):
            raise BreakdownError(f"{name} ({cell}) is a register or macro without a hierarchical name")
        inputs = [net for pin, net in pins.items() if directions[cell][pin] == "INPUT"]
        outputs = [net for pin, net in pins.items() if directions[cell][pin] == "OUTPUT"]
        logic[instance] = (inputs, outputs)

    def unit_of(instance, found):
        name = gate_netlist.unescape(instance.strip())
        return hierarchical_unit(name) or found.get(instance)

    # Topological order of the traced cells, from the inputs forward
    fanin = {instance: 0 for instance in logic}
    for instance, (inputs, _) in logic.items():
        fanin[instance] = sum(1 for net in inputs if drivers.get(net, (None,))[0] in logic)
    order = [instance for instance, count in fanin.items() if count == 0]
    for instance in order:
        for net in logic[instance][1]:
            for load, _ in loads.get(net, []):
                if load in logic:
                    fanin[load] -= 1
                    if fanin[load] == 0:
                        order.append(load)
    if len(order) != len(logic):
        raise BreakdownError(f"{len(logic) - len(order)} cells without a hierarchical name lie on combinational loops")

    # Forward votes from the loads, then backward from the drivers
    found = {}
    for instance in reversed(order):
        votes = Counter(unit_of(load, found) for net in logic[instance][1] for load, _ in loads.get(net, []))
        votes.pop(None, None)
        if votes:
            found[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
    for instance in order:
        if instance in found:
            continue
        votes = Counter(unit_of(drivers[net][0], found) for net in logic[instance][0] if net in drivers)
        votes.pop(None, None)
        found[instance] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else TOP_LEVEL
    return {gate_netlist.unescape(instance.strip()): unit for instance, unit in found.items()}


def read_layout(results, lefs):
    netlist = gate_netlist.Netlist(results / "6_final.v")
    directions = gate_netlist.lef_directions(lefs)
    drivers, loads = netlist.connectivity(directions)
    supplies = {}
    for instance, pins in gate_netlist.def_supplies(results / "6_final.def", directions).items():
        nets = set(pins.values())
        if len(nets) != 1 or not nets <= {SWITCHED, ALWAYS_ON}:
            raise BreakdownError(f"{instance} is supplied from {', '.join(sorted(nets))}")
        supplies[instance] = nets.pop()

    clock_cells, sinks = clock_network(netlist, directions, loads)
    traced = traced_units(netlist, directions, drivers, loads, clock_cells)
    units = {}
    for instance in netlist.instances:
        name = gate_netlist.unescape(instance.strip())
        if name not in supplies:
            raise BreakdownError(f"{name} of the netlist is not in the DEF")
        if name in clock_cells:
            units[name] = f"clock tree, {clock_cells[name][0]}"
        else:
            units[name] = hierarchical_unit(name) or traced[name]
    for name in supplies:
        units.setdefault(name, PHYSICAL)

    branches = {name: branch for name, (_, branch) in clock_cells.items()}
    branches.update(sinks)
    return units, branches, set(clock_cells), supplies


# ==================================================================
# Power reports
# ==================================================================

def shelf_states(folder):
    """Each corner and state of a shelf power run with its total in mW."""
    table = folder / "shelf_power.csv"
    if not table.is_file():
        raise BreakdownError(f"{table}: missing")
    states = []
    with open(table, newline="") as source:
        for row in csv.DictReader(source):
            try:
                name = f"{row['corner']}_{row['scenario']}"
                powered = shelf_power.SCENARIOS[row["scenario"]][0]
                total = float(row["total_mw"])
            except (KeyError, TypeError, ValueError):
                raise BreakdownError(f"{table}: row not understood: {row}")
            states.append((name, folder / f"{name}.instances.txt", powered, total))
    if not states:
        raise BreakdownError(f"{table}: no rows")
    return states


def read_shelf_instances(path):
    try:
        rows = shelf_power.read_instances(path)
    except shelf_power.ShelfError as error:
        raise BreakdownError(str(error))
    return {name: values[3] * 1e3 for name, values in rows.items()}


def read_signoff_instances(path):
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise BreakdownError(f"{path}: header not understood")
        column = header.index("total_w")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                value = values[column - 2] * 1e3
            except ValueError:
                raise BreakdownError(f"{path}:{number}: not an instance row: {line.strip()[:60]}")
            if fields[0] in power:
                raise BreakdownError(f"{path}:{number}: {fields[0]} repeats")
            power[fields[0]] = value
    return power


def signoff_state(folder):
    report = folder / "report.json"
    try:
        total = float(json.loads(report.read_text())["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError):
        raise BreakdownError(f"{report}: no figure power_mw")
    return [("peak", folder / "power" / "instances.tsv", True, total)]


# ==================================================================
# Sums
# ==================================================================

def breakdown(power, powered, total, layout):
    units, branches, clock_cells, supplies = layout
    unknown = sorted(set(power) - set(supplies))
    if unknown:
        raise BreakdownError(f"{len(unknown)} instances of the report are not in the layout: {', '.join(unknown[:5])}")
    missing = sorted(set(supplies) - set(power))
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the layout are not in the report: {', '.join(missing[:5])}")

    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    by_branch = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, value in power.items():
        supply = supplies[name]
        if supply == SWITCHED and not powered:
            value = 0.0
        unit = by_unit[units[name]]
        unit[0] += 1
        unit[1 if supply == ALWAYS_ON else 2] += value
        branch = by_branch[branches.get(name, OFF_CLOCK)]
        if name in clock_cells:
            branch[0] += 1
            branch[2] += value
        else:
            branch[1] += 1
            branch[3] += value

    for label, table, columns in (("units", by_unit, (1, 2)), ("clock branches", by_branch, (2, 3))):
        added = sum(row[column] for row in table.values() for column in columns)
        if abs(added - total) > TOLERANCE_MW + 1e-6 * abs(total):
            raise BreakdownError(f"the {label} add up to {added:.6f} mW, the state's total is {total:.6f} mW")
    return by_unit, by_branch


def write_tables(name, by_unit, by_branch, out):
    with open(out / f"{name}.units.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t")
        writer.writerow(["unit", "cells", "aon_mw", "sw_mw", "total_mw"])
        for unit, (cells, aon, switched) in sorted(by_unit.items(), key=lambda item: -sum(item[1][1:])):
            writer.writerow([unit, cells, f"{aon:.6f}", f"{switched:.6f}", f"{aon + switched:.6f}"])
    with open(out / f"{name}.branches.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t")
        writer.writerow(["branch", "clock_cells", "sinks", "clock_mw", "sinks_mw", "total_mw"])
        for branch, (cells, sinks, clock, clocked) in sorted(by_branch.items(), key=lambda item: -sum(item[1][2:])):
            writer.writerow([branch, cells, sinks, f"{clock:.6f}", f"{clocked:.6f}", f"{clock + clocked:.6f}"])


def summary(name, total, by_unit, by_branch, shown):
    lines = [f"{name}  total {total:.4f} mW", "  units"]
    ranked = sorted(by_unit.items(), key=lambda item: -sum(item[1][1:]))
    for unit, (cells, aon, switched) in ranked[:shown]:
        lines.append(f"    {aon + switched:9.4f} mW  {unit} ({cells} cells)")
    lines.append("  clock branches")
    for branch, (cells, sinks, clock, clocked) in sorted(by_branch.items(), key=lambda item: -sum(item[1][2:])):
        if branch == OFF_CLOCK:
            lines.append(f"    {clocked:9.4f} mW  {branch} ({sinks} cells)")
            continue
        lines.append(f"    {clock + clocked:9.4f} mW  {branch} ({cells} clock cells {clock:.4f} mW, "
                     f"{sinks} sinks {clocked:.4f} mW)")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="layout folder with 6_final.v and 6_final.def")
    parser.add_argument("--lef", action="append", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--shelf", help="output folder of a shelf power run")
    source.add_argument("--signoff", help="sign-off run folder, for the peak window")
    parser.add_argument("--out", help="default: the shelf power folder")
    parser.add_argument("--shown", type=int, default=12, help="units listed in the summary")
    arguments = parser.parse_args()

    results = Path(arguments.results)
    try:
        if arguments.shelf:
            states = shelf_states(Path(arguments.shelf))
            out = Path(arguments.out or arguments.shelf)
        else:
            states = signoff_state(Path(arguments.signoff))
            if not arguments.out:
                raise BreakdownError("--signoff needs --out")
            out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        for suffix in ("v", "def"):
            if not (results / f"6_final.{suffix}").is_file():
                raise BreakdownError(f"{results}: no 6_final.{suffix}")
        layout = read_layout(results, arguments.lef)

        lines = []
        for name, path, powered, total in states:
            if not path.is_file():
                raise BreakdownError(f"{path}: missing")
            power = read_shelf_instances(path) if arguments.shelf else read_signoff_instances(path)
            by_unit, by_branch = breakdown(power, powered, total, layout)
            write_tables(name, by_unit, by_branch, out)
            lines += summary(name, total, by_unit, by_branch, arguments.shown) + [""]
    except (BreakdownError, gate_netlist.NetlistError, OSError) as error:
        gate_netlist.fail(f"power breakdown: {error}")

    (out / "power_breakdown.txt").write_text("\n".join(lines))
    print("\n".join(lines))
    print("PASS power breakdown")


if __name__ == "__main__":
    main()
