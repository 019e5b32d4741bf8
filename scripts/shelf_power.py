#!/usr/bin/env python3
# ------------------------------------------------------------------
# shelf_power.py  Shelf and idle power of a final layout by supply
# ------------------------------------------------------------------

import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import power_off_sim  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SESSION = Path(__file__).resolve().parent / "shelf_power.tcl"
BENCH = "shelf_power_tb"
SWITCHED = power_off_sim.SWITCHED
ALWAYS_ON = power_off_sim.ALWAYS_ON

# Scenario name, whether SW is powered, and its description
SCENARIOS = {
    "off":         (False, "SW off, bus idle, dsp_clk running"),
    "off_poll":    (False, "SW off, dsp_clk running, STATUS read"),
    "off_stopped": (False, "SW off, bus idle, dsp_clk stopped"),
    "idle":        (True,  "SW powered, transform disabled, bus idle"),
}

REPORT_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
SCALE_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
TOP_INSTANCES = 10

# Names that the clock tree builder gives its buffers, and the layout's
# delay cells that lag the registers beside the SRAMs
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|sram_lag)")


class ShelfError(Exception):
    pass


# ==================================================================
# Simulation
# ==================================================================

def figures(text, path):
    found = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.MULTILINE))
    for name in ("window_start_ns", "window_end_ns", "status_reads", "dsp_clk_edges"):
        if name not in found:
            raise ShelfError(f"{path}: no FIGURE {name}")
    return {name: float(value) for name, value in found.items()}


def vcd_span_ns(path):
    """First and last time stamp of a VCD, in ns."""
    with open(path, errors="replace") as source:
        head = ""
        for line in source:
            head += line
            if "$enddefinitions" in line:
                break
        else:
            raise ShelfError(f"{path}: no $enddefinitions")
        match = TIMESCALE.search(" ".join(head.split()))
        if not match:
            raise ShelfError(f"{path}: no $timescale")
        unit_ns = int(match.group(1)) * SCALE_PS[match.group(2)] / 1e3
        first = None
        for line in source:
            if line.startswith("#"):
                first = int(line[1:])
                break
    if first is None:
        raise ShelfError(f"{path}: no time stamp")
    with open(path, "rb") as source:
        source.seek(0, os.SEEK_END)
        source.seek(max(0, source.tell() - 65536))
        tail = source.read().decode(errors="replace").splitlines()
    stamps = [line for line in tail if line.startswith("#")]
    if not stamps:
        raise ShelfError(f"{path}: no time stamp at its end")
    return first * unit_ns, int(stamps[-1][1:]) * unit_ns


def simulate(arguments, scenario, out):
    powered = SCENARIOS[scenario][0]
    vcd = out / f"{scenario}.vcd"
    log_path = out / f"{scenario}.log"
    plusargs = [f"+scenario={scenario}", f"+vcd={vcd}", f"+window_ns={arguments.window_ns}",
                f"+id={int(arguments.id, 16):08x}",
                f"+poll_cycles={arguments.poll_cycles}"]
    plusargs += arguments.sim_options.split()
    if powered:
        plusargs += arguments.random_start.split()
    passed, text = gate_netlist.run_simulation(arguments.simulate.split(), out / "files.f", BENCH, arguments.seed,
                                               log_path, "SHELF ACTIVITY PASS", plusargs)
    if not passed:
        raise ShelfError(f"{scenario} simulation, see {log_path}")
    return vcd, figures(text, log_path)


def check_window(scenario, vcd, window, arguments):
    first, last = vcd_span_ns(vcd)
    start, end = window["window_start_ns"], window["window_end_ns"]
    if abs(first - start) > 0.001 or not 0 <= end - last < 20.0:
        raise ShelfError(f"{vcd}: spans {first:.3f} to {last:.3f} ns, the window {start:.3f} to {end:.3f} ns")
    if abs((end - start) - arguments.window_ns) > 0.001:
        raise ShelfError(f"{scenario}: window of {end - start:.3f} ns, {arguments.window_ns} asked")
    return last - first


# ==================================================================
# Power sessions
# ==================================================================

def liberty_copies(corner, libraries, out):
    """Memory Liberty with its read arcs made combinational. With the
    kit's rising_edge arcs the power engine leaves the read data nets
    without the simulated activity."""
    copies = []
    folder = out / "liberty" / corner
    folder.mkdir(parents=True, exist_ok=True)
    for library in libraries:
        text = Path(library).read_text(errors="replace")
        if not re.search(r"^\s*memory\s*\(\s*\)", text, re.MULTILINE):
            copies.append(str(Path(library).resolve()))
            continue
        changed, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational ;", text)
        if count == 0:
            raise ShelfError(f"{library}: memory Liberty with no rising_edge arc")
        copy = folder / Path(library).name
        copy.write_text(changed)
        copies.append(str(copy))
    return copies


def run_session(arguments, corner, scenario, vcd, out):
    name = f"{corner}_{scenario}"
    environment = dict(os.environ)
    environment["SHELF_LEFS"] = " ".join(str(Path(lef).resolve()) for lef in arguments.lef)
    environment["SHELF_LIBS"] = " ".join(arguments.corner_libs[corner])
    environment["SHELF_DEF"] = str(arguments.results / "6_final.def")
    environment["SHELF_SPEF"] = arguments.corner_spef[corner]
    environment["SHELF_SDC"] = str(Path(arguments.sdc).resolve())
    environment["SHELF_SCOPE"] = f"{BENCH}/dut"
    environment["SHELF_VCD"] = str(vcd)
    environment["SHELF_ORIGINS"] = str(out / f"{name}.origins.tsv")
    environment["SHELF_INSTANCES"] = str(out / f"{name}.instances.txt")
    environment["SHELF_MASTERS"] = str(out / f"{name}.masters.tsv")
    log_path = out / f"{name}.log"
    with open(log_path, "w") as log:
        subprocess.run(arguments.sta.split() + [str(SESSION)], stdout=log, stderr=subprocess.STDOUT,
                       cwd=out, env=environment)
    text = log_path.read_text(errors="replace")
    if "SHELF_POWER_END" not in text:
        raise ShelfError(f"{name}: session did not finish, see {log_path}")
    return text


def keyword(text, word, name):
    match = re.search(rf"^{word} (.+)$", text, re.MULTILINE)
    if not match:
        raise ShelfError(f"{name}: no {word} line")
    return match.group(1).split()


def read_instances(path):
    """Rows of report_power -instances, below its ruled header."""
    power = {}
    rows = 0
    ruled = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not ruled:
                ruled = line.startswith("---")
                continue
            if not line.strip():
                continue
            match = REPORT_ROW.match(line)
            try:
                values = [float(value) for value in match.groups()[:4]]
            except (AttributeError, ValueError):
                raise ShelfError(f"{path}:{number}: not an instance row: {line.strip()[:60]}")
            power[gate_netlist.unescape(match.group(5))] = values
            rows += 1
    if rows == 0:
        raise ShelfError(f"{path}: no instance rows")
    if rows != len(power):
        raise ShelfError(f"{path}: {rows - len(power)} instance names repeat")
    return power


def read_table(path, columns):
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise ShelfError(f"{path}:{number}: {len(fields)} fields, {columns} expected")
            rows.append(fields)
    return rows


# ==================================================================
# Sums by supply
# ==================================================================

def supply_sums(arguments, corner, scenario, text, out, layout):
    name = f"{corner}_{scenario}"
    powered = SCENARIOS[scenario][0]
    domain, simulated = layout

    # Parasitics and port constraints
    unannotated = int(keyword(text, "UNANNOTATED_DRIVERS", name)[0])
    if unannotated:
        raise ShelfError(f"{name}: {unannotated} connected drivers without parasitics")
    if int(keyword(text, "PORT_CONSTRAINTS", name)[0]) == 0:
        raise ShelfError(f"{name}: no port driver or load in {arguments.sdc}")

    # Every instance on a supply
    masters = {}
    for instance, master, timing in read_table(out / f"{name}.masters.tsv", 3):
        if timing != "liberty":
            raise ShelfError(f"{name}: {instance} ({master}) has no Liberty cell")
        masters[instance] = master
    power = read_instances(out / f"{name}.instances.txt")
    if set(power) != set(masters):
        raise ShelfError(f"{name}: {len(set(masters) ^ set(power))} instances differ between the report and the design")
    supplies = {}
    for instance, master in masters.items():
        supply = domain.get(instance)
        if supply is None:
            raise ShelfError(f"{name}: {instance} ({master}) has no supply in the layout")
        supplies[instance] = supply

    # Activity of every simulated pin on a powered supply
    missing = []
    physical = set()
    for instance, pin, net, origin in read_table(out / f"{name}.origins.tsv", 4):
        if net == "NULL":
            continue
        if instance not in simulated:
            physical.add(instance)
            continue
        if supplies[instance] == SWITCHED and not powered:
            continue
        missing.append(f"{instance}/{pin} ({origin})")
    if missing:
        raise ShelfError(f"{name}: {len(missing)} pins without simulated activity: {', '.join(missing[:8])}")

    # Sums, with SW drawing nothing while its rail is off
    sums = {supply: [0.0, 0.0, 0.0, 0.0] for supply in (ALWAYS_ON, SWITCHED)}
    for instance, values in power.items():
        for index, value in enumerate(values):
            sums[supplies[instance]][index] += value
    # Each column must add up to within a ten-thousandth of the design's
    # total power. Leakage is far below the other columns, and its sum
    # differs from the timer's by a few nanowatts on a powered SW.
    design = [float(value) for value in keyword(text, "DESIGN_TOTAL", name)]
    for index, label in enumerate(("internal", "switching", "leakage", "total")):
        added = sums[ALWAYS_ON][index] + sums[SWITCHED][index]
        if abs(added - design[index]) > 1e-4 * abs(design[3]) + 1e-12:
            raise ShelfError(f"{name}: {label} of the instances adds to {added:.6e} W, the design's is {design[index]:.6e} W")
    if not powered:
        sums[SWITCHED] = [0.0, 0.0, 0.0, 0.0]
    highest = sorted(((values[3], instance, masters[instance]) for instance, values in power.items()
                      if supplies[instance] == ALWAYS_ON), reverse=True)[:TOP_INSTANCES]

    # Groups of each powered supply
    groups = {}
    for instance, values in power.items():
        supply = supplies[instance]
        if supply == SWITCHED and not powered:
            continue
        master = masters[instance]
        if not master.startswith("sg13g2_"):
            group = "macros"
        elif gate_netlist.SEQUENTIAL_CELL.match(master):
            group = "flip-flops and latches"
        elif CLOCK_CELL.match(instance):
            group = "clock tree cells"
        else:
            group = "other cells"
        totals = groups.setdefault((supply, group), [0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate(values):
            totals[index] += value
    return sums, len(physical), highest, groups


# ==================================================================
# Report
# ==================================================================

def write_report(rows, arguments, out):
    with open(out / "shelf_power.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["corner", "scenario", "aon_leakage_mw", "aon_internal_mw", "aon_switching_mw",
                         "aon_total_mw", "sw_total_mw", "total_mw", "sw_leakage_mw"])
        for row in rows:
            writer.writerow([row[0], row[1]] + [f"{value:.6f}" for value in row[2:]])

    header = (f"{'corner':<16} {'scenario':<12} {'AON leak':>9} {'AON int':>9} {'AON sw':>9} "
              f"{'AON':>9} {'SW':>9} {'total':>9}")
    lines = [f"Power in mW over {arguments.window_ns:.0f} ns of activity", header, "-" * len(header)]
    for row in rows:
        values = " ".join(f"{value:>9.4f}" for value in row[2:8])
        lines.append(f"{row[0]:<16} {row[1]:<12} {values}")
    lines.append("")
    for scenario in dict.fromkeys(row[1] for row in rows):
        description = SCENARIOS[scenario][1]
        if scenario == "off_poll":
            description += f" every {arguments.poll_cycles} hclk cycles"
        lines.append(f"{scenario:<12} {description}")
    (out / "shelf_power.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="layout folder with 6_final.v and 6_final.def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME SPEF LIB",
                        help="corner name, its SPEF and its Liberty files")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/sorata_fft.sdc"),
                        help="constraints whose port drivers and loads apply")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--sim-options", default="", help="more words for every simulation")
    parser.add_argument("--random-start", default="", help="simulator words for a random start state")
    parser.add_argument("--sta", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--jobs", type=int, default=4, help="power sessions side by side")
    parser.add_argument("--scenarios", nargs="+", default=list(SCENARIOS), choices=list(SCENARIOS))
    parser.add_argument("--poll-cycles", type=int, default=16)
    parser.add_argument("--window-ns", type=float, default=20000.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--id", required=True, help="ID register value of the RTL, in hex")
    parser.add_argument("--activity", help="folder of an earlier run whose VCD and logs are taken")
    parser.add_argument("--bench", default=str(ROOT / "tests/gate/shelf_power_tb.sv"),
                        help="bench, a copy with another top module for a derivative")
    parser.add_argument("--out", default="build/checks/shelf_power")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    arguments.results = Path(arguments.results).resolve()
    try:
        arguments.corner_spef = {}
        arguments.corner_libs = {}
        for entry in arguments.corner:
            if len(entry) < 3:
                raise ShelfError(f"--corner {' '.join(entry)}: give a name, a SPEF and Liberty files")
            for path in entry[1:]:
                if not Path(path).is_file():
                    raise ShelfError(f"--corner {entry[0]}: no file {path}")
            arguments.corner_spef[entry[0]] = str(Path(entry[1]).resolve())
            arguments.corner_libs[entry[0]] = liberty_copies(entry[0], entry[2:], out)
        for suffix in ("v", "def"):
            if not (arguments.results / f"6_final.{suffix}").is_file():
                raise ShelfError(f"{arguments.results}: no 6_final.{suffix}")

        # Supply of every instance, from the layout's connections
        netlist = gate_netlist.Netlist(arguments.results / "6_final.v")
        directions = gate_netlist.lef_directions(arguments.lef)
        drivers, loads = netlist.connectivity(directions)
        connections = gate_netlist.def_supplies(arguments.results / "6_final.def", directions)
        domain = {}
        for instance, supply_pins in connections.items():
            nets = set(supply_pins.values())
            if len(nets) != 1 or not nets <= {SWITCHED, ALWAYS_ON}:
                raise ShelfError(f"{instance} is supplied from {', '.join(sorted(nets))}")
            domain[instance] = nets.pop()
        simulated = {}
        for name, (cell, pins) in netlist.instances.items():
            instance = gate_netlist.unescape(name.strip())
            supply = power_off_sim.supply_of(name, cell, connections, directions)
            if supply is None:
                raise ShelfError(f"{instance} ({cell}) has no power pin in LEF")
            simulated[instance] = supply
        counts = {supply: sum(1 for value in domain.values() if value == supply) for supply in (SWITCHED, ALWAYS_ON)}
        print(f"layout instances on {ALWAYS_ON} {counts[ALWAYS_ON]:>7}, on {SWITCHED} {counts[SWITCHED]:>7}")

        # Activity of each scenario
        windows = {}
        if arguments.activity:
            source = Path(arguments.activity).resolve()
            for scenario in arguments.scenarios:
                log_path = source / f"{scenario}.log"
                if not log_path.is_file():
                    raise ShelfError(f"{log_path}: missing")
                windows[scenario] = (source / f"{scenario}.vcd", figures(log_path.read_text(errors="replace"), log_path))
        else:
            forced = sorted(net for net, (instance, pin) in drivers.items()
                            if simulated[gate_netlist.unescape(instance.strip())] == SWITCHED
                            and not net.startswith("1'b"))
            registers = [(name, pin) for name, (cell, pins) in sorted(netlist.instances.items())
                         if simulated[gate_netlist.unescape(name.strip())] == ALWAYS_ON
                         and gate_netlist.SEQUENTIAL_CELL.match(cell)
                         for pin, kind in directions[cell].items() if kind == "OUTPUT"]
            # The map's forces name this bench's instance of the design
            power_off_sim.SCOPE = f"{BENCH}.dut"
            power_off_sim.write_map(out / "power_off_map.sv", forced, registers)
            sources = arguments.models + [arguments.results / "6_final.v", ROOT / "tests/gate/gate_ahb_master.sv",
                                          out / "power_off_map.sv", arguments.bench]
            (out / "files.f").write_text("\n".join(str(Path(path).resolve()) for path in sources) + "\n")
            for scenario in arguments.scenarios:
                windows[scenario] = simulate(arguments, scenario, out)
        for scenario, (vcd, window) in windows.items():
            span = check_window(scenario, vcd, window, arguments)
            print(f"activity {scenario:<12} {span:9.1f} ns, {int(window['status_reads'])} STATUS reads, "
                  f"{int(window['dsp_clk_edges'])} dsp_clk edges")

        # Power of each corner and scenario
        jobs = [(corner, scenario) for corner in arguments.corner_spef for scenario in arguments.scenarios]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            texts = list(pool.map(lambda job: run_session(arguments, job[0], job[1], windows[job[1]][0], out), jobs))
        rows = []
        physical = 0
        highest = []
        grouped = []
        for (corner, scenario), text in zip(jobs, texts):
            sums, outside, top, groups = supply_sums(arguments, corner, scenario, text, out, (domain, simulated))
            for (supply, group), values in sorted(groups.items()):
                grouped.append([corner, scenario, supply, group] + [f"{value * 1e3:.6f}" for value in values])
            physical = max(physical, outside)
            highest.append(f"{corner} {scenario}")
            highest += [f"  {total * 1e3:8.4f} mW  {instance} ({master})" for total, instance, master in top]
            aon = [value * 1e3 for value in sums[ALWAYS_ON]]
            switched = sums[SWITCHED][3] * 1e3
            rows.append([corner, scenario, aon[2], aon[0], aon[1], aon[3], switched, aon[3] + switched,
                         sums[SWITCHED][2] * 1e3])
        print(f"cells outside the simulated netlist, on their nets' activity: {physical}")
        (out / "shelf_power_aon_highest.txt").write_text("\n".join(highest) + "\n")
        with open(out / "shelf_power_groups.csv", "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["corner", "scenario", "supply", "group", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw"])
            writer.writerows(grouped)
    except (ShelfError, gate_netlist.NetlistError, OSError, ValueError) as error:
        gate_netlist.fail(str(error))

    write_report(rows, arguments, out)
    print("PASS shelf power")


if __name__ == "__main__":
    main()
