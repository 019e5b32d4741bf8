#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_power.py  Scan shift and capture power of a pattern sample
# ------------------------------------------------------------------

import argparse
import bisect
import copy
import csv
import json
import mmap
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import pattern_bench  # noqa: E402
import power_off_sim  # noqa: E402
import shelf_power  # noqa: E402
import stil_read  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SWITCHED = power_off_sim.SWITCHED
ALWAYS_ON = power_off_sim.ALWAYS_ON
KINDS = ("shift", "capture")
MINIMUM_SAMPLE = 8
PERIOD_NS = 40.0

# A snapshot of every value is dumped 1 ns before each window starts and
# every SNAPSHOT_CYCLES cycles, so that a window can be cut out of the
# dump without replaying it from time 0
SNAPSHOT_CYCLES = 32
SNAPSHOT_LEAD_NS = 1.0

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")


class TestPowerError(Exception):
    pass


# ==================================================================
# Windows of the serial run
# ==================================================================

def read_cycles(path, scan_enable):
    """Block label and scan_en level of every tester cycle of a serial
    vector file, one cycle a line."""
    cycles = []
    label = None
    with open(path) as source:
        header = [source.readline(), source.readline()]
        timing = header[1].split()
        if timing[:1] != ["T"] or float(timing[1]) != PERIOD_NS:
            raise TestPowerError(f"{path}: tester period is not {PERIOD_NS:g} ns")
        for number, line in enumerate(source, 3):
            if line.startswith("B "):
                label = line[2:].strip()
            elif line.startswith("V "):
                drive = line.split()[1]
                cycles.append((label, drive[scan_enable]))
            elif line.strip():
                raise TestPowerError(f"{path}:{number}: not a block or cycle line")
    return cycles


def cut_windows(cycles):
    """Runs of cycles with scan_en at 1 (shift) or 0 (capture) within one
    block. The setup block before the chain test belongs to neither."""
    windows = []
    for index, (label, level) in enumerate(cycles):
        if label == "setup":
            continue
        if level not in "01":
            raise TestPowerError(f"cycle {index} ({label}) drives scan_en to {level}")
        kind = "shift" if level == "1" else "capture"
        last = windows[-1] if windows else None
        if last and last["kind"] == kind and last["label"] == label and last["end"] == index:
            last["end"] = index + 1
        else:
            windows.append({"kind": kind, "label": label, "start": index, "end": index + 1})
    counts = {kind: 0 for kind in KINDS}
    for window in windows:
        counts[window["kind"]] += 1
        window["name"] = f"{window['kind']}{counts[window['kind']]:02d}"
    for kind in KINDS:
        if counts[kind] == 0:
            raise TestPowerError(f"the serial run has no {kind} cycle")
    return windows


# ==================================================================
# Bench with its activity dump
# ==================================================================

def write_dump(folder, snapshots_ps, rise_ns):
    (folder / "activity_snapshots.txt").write_text("".join(f"{time_ps}\n" for time_ps in snapshots_ps))
    (folder / "activity_dump.svh").write_text("\n".join([
        "// Written by scripts/test_power.py; not edited by hand.",
        "",
        f"  localparam real CYCLE_NS = {PERIOD_NS};",
        f"  localparam real EDGE_NS  = {rise_ns};",
        "",
        "  // Every value is dumped again just before each listed time, while",
        "  // nothing moves, so that a window can be cut out of the dump.",
        "  initial begin : activity_dump",
        "    string  vcd_file;",
        "    string  snapshot_file;",
        "    int     file;",
        "    longint snapshot_ps;",
        "    if (!$value$plusargs(\"vcd=%s\", vcd_file) || !$value$plusargs(\"snapshots=%s\", snapshot_file))",
        "      $fatal(1, \"give +vcd=FILE and +snapshots=FILE\");",
        "    file = $fopen(snapshot_file, \"r\");",
        "    if (file == 0)",
        "      $fatal(1, \"cannot open %s\", snapshot_file);",
        "    $dumpfile(vcd_file);",
        "    $dumpvars(2, dut);",
        "    while ($fscanf(file, \"%d\", snapshot_ps) == 1) begin",
        "      #(snapshot_ps / 1000.0 - $realtime);",
        "      $dumpall;",
        "    end",
        "    $fclose(file);",
        "  end",
        "",
        "  // Macro ports selected in each cycle, sampled 1 ns before its clock",
        "  // edge, which ranks the cycles for the peak",
        "  initial begin : selects",
        "    string select_file;",
        "    int    file;",
        "    if (!$value$plusargs(\"selects=%s\", select_file))",
        "      $fatal(1, \"give +selects=FILE\");",
        "    file = $fopen(select_file, \"w\");",
        "    if (file == 0)",
        "      $fatal(1, \"cannot write %s\", select_file);",
        "    #(EDGE_NS - 1.0);",
        "    forever begin",
        "      $fdisplay(file, \"%0d\", $countones(macro_enables()));",
        "      $fflush(file);",
        "      #(CYCLE_NS);",
        "    end",
        "  end",
        ""]))
    # The dump joins the bench through its fault include, the last file
    # that the bench takes into its module
    faults = folder / "pattern_faults.svh"
    faults.write_text(faults.read_text() + '\n`include "activity_dump.svh"\n')


def simulate(arguments, windows, cycle_count, rise_ns, out):
    folder = out / "bench" / "serial"
    starts = {window["start"] for window in windows}
    starts |= set(range(SNAPSHOT_CYCLES, cycle_count, SNAPSHOT_CYCLES))
    snapshots_ps = [round((cycle * PERIOD_NS - SNAPSHOT_LEAD_NS) * 1000) for cycle in sorted(starts)]
    write_dump(folder, snapshots_ps, rise_ns)
    vcd = out / "serial.vcd"
    selects = out / "macro_selects.txt"
    log_path = out / "serial.log"
    plusargs = [f"+serial={(out / 'bench' / 'serial.vec').resolve()}", f"+macro_check={arguments.macro_check}",
                f"+vcd={vcd}", f"+snapshots={(folder / 'activity_snapshots.txt').resolve()}", f"+selects={selects}"]
    plusargs += arguments.sim_options.split() + arguments.random_start.split()
    passed, _ = gate_netlist.run_simulation(arguments.simulate.split(), folder / "files.f", pattern_bench.TOP,
                                            arguments.seed, log_path, "PATTERN BENCH PASS", plusargs)
    if not passed:
        raise TestPowerError(f"serial pattern run failed, see {log_path}")
    counts = [int(line) for line in selects.read_text().split()]
    if len(counts) < cycle_count:
        raise TestPowerError(f"{selects}: {len(counts)} cycles of {cycle_count}")
    return vcd, counts[:cycle_count]


# ==================================================================
# Dump index and windows cut from it
# ==================================================================

class Dump:
    """Time stamps of a VCD with the byte range of each, the snapshots
    among them and the value changes under each stamp."""

    def __init__(self, path):
        self.path = path
        self.file = open(path, "rb")
        self.data = mmap.mmap(self.file.fileno(), 0, access=mmap.ACCESS_READ)
        data = self.data
        marker = data.find(b"$enddefinitions")
        if marker < 0:
            raise TestPowerError(f"{path}: no $enddefinitions")
        self.header_end = data.find(b"\n", marker) + 1
        match = shelf_power.TIMESCALE.search(" ".join(data[:self.header_end].decode(errors="replace").split()))
        if not match:
            raise TestPowerError(f"{path}: no $timescale")
        self.units_per_ns = 1e3 / (int(match.group(1)) * shelf_power.SCALE_PS[match.group(2)])

        self.times = []
        self.offsets = []
        position = data.find(b"\n#", self.header_end - 1) + 1
        while position > 0:
            line_end = data.find(b"\n", position)
            if line_end < 0:
                line_end = len(data)
            self.times.append(int(data[position + 1:line_end]))
            self.offsets.append(position)
            position = data.find(b"\n#", line_end) + 1
        if not self.times:
            raise TestPowerError(f"{path}: no time stamp")
        self.offsets.append(len(data))

        # Snapshots and the number of changes under every other stamp
        self.snapshots = {}
        self.changes = []
        for index, stamp in enumerate(self.times):
            body = data.find(b"\n", self.offsets[index]) + 1
            end = self.offsets[index + 1]
            if data[body:body + 8] in (b"$dumpall", b"$dumpvar"):
                block_end = data.find(b"$end", body + 8)
                after = data.find(b"\n", block_end) + 1 if block_end >= 0 else -1
                if block_end < 0 or (after != end and data[body:body + 8] == b"$dumpall"):
                    raise TestPowerError(f"{path}: the snapshot at {stamp} is not alone under its stamp")
                self.snapshots[stamp] = (data.find(b"\n", body) + 1, block_end, after)
                self.changes.append(data[after:end].count(b"\n"))
            else:
                self.changes.append(data[body:end].count(b"\n"))

    def units(self, time_ns):
        return round(time_ns * self.units_per_ns)

    def changes_between(self, start_ns, end_ns):
        first = bisect.bisect_left(self.times, self.units(start_ns))
        last = bisect.bisect_left(self.times, self.units(end_ns))
        return sum(self.changes[first:last])

    def state_at(self, time_ns):
        """Value lines of every signal at a time, from the last snapshot
        before it and the changes since."""
        stamp = self.units(time_ns)
        taken = [moment for moment in self.snapshots if moment < stamp]
        if not taken:
            raise TestPowerError(f"{self.path}: no snapshot before {time_ns} ns")
        moment = max(taken)
        begin, block_end, after = self.snapshots[moment]
        values = {}
        self._apply(self.data[begin:block_end], values)
        last = bisect.bisect_left(self.times, stamp)
        self._apply(self.data[after:self.offsets[last]], values)
        return b"".join(values.values())

    @staticmethod
    def _apply(text, values):
        for line in text.splitlines(keepends=True):
            if not line.strip() or line.startswith((b"#", b"$")):
                continue
            if line[:1] in (b"b", b"B", b"r", b"R"):
                key = line.split()[1]
            else:
                key = line[1:].strip()
            values[key] = line if line.endswith(b"\n") else line + b"\n"

    def cut(self, start_ns, end_ns, path):
        """A VCD of one window, starting with every value at its start and
        ending on a stamp at its end. Snapshots inside are left out."""
        start = self.units(start_ns)
        end = self.units(end_ns)
        first = bisect.bisect_left(self.times, start)
        last = bisect.bisect_left(self.times, end)
        with open(path, "wb") as target:
            target.write(self.data[:self.header_end])
            target.write(b"#%d\n$dumpvars\n" % start)
            target.write(self.state_at(start_ns))
            target.write(b"$end\n")
            for index in range(first, last):
                if self.times[index] in self.snapshots:
                    continue
                begin = self.offsets[index]
                if self.times[index] == start:
                    begin = self.data.find(b"\n", begin) + 1
                target.write(self.data[begin:self.offsets[index + 1]])
            target.write(b"#%d\n" % end)
        first_ns, last_ns = shelf_power.vcd_span_ns(path)
        if abs(first_ns - start_ns) > 0.001 or abs(last_ns - end_ns) > 0.001:
            raise TestPowerError(f"{path}: spans {first_ns:.3f} to {last_ns:.3f} ns, not {start_ns} to {end_ns} ns")


def peak_candidates(windows, dump, selects, count):
    """Cycles of each kind with the most value changes, and those with the
    most macro ports selected, other than cycles that already form a
    window of their own. Neither ranking follows energy exactly, so each
    candidate is measured."""
    chosen = []
    for kind in KINDS:
        cycles = []
        for window in windows:
            if window["kind"] != kind or window["end"] - window["start"] == 1:
                continue
            for cycle in range(window["start"], window["end"]):
                changes = dump.changes_between(cycle * PERIOD_NS, (cycle + 1) * PERIOD_NS)
                cycles.append((cycle, changes, selects[cycle], window["label"]))
        picked = {}
        for key in (lambda item: (item[1], item[2]), lambda item: (item[2], item[1])):
            for item in sorted(cycles, key=key, reverse=True)[:count]:
                picked.setdefault(item[0], item)
        for rank, (cycle, changes, selected, label) in enumerate(sorted(picked.values()), 1):
            chosen.append({"kind": kind, "label": f"{label}, cycle {cycle}", "start": cycle, "end": cycle + 1,
                           "name": f"peak_{kind}{rank}", "peak": True})
    return chosen


# ==================================================================
# Power of each window
# ==================================================================

def flat_constraints(path, target):
    """The mode's constraints with every file of the project that it
    sources written in place, because the power session applies only
    the driver and load lines of the file that it is given."""
    lines = []

    def expand(source, depth):
        if depth > 8:
            raise TestPowerError(f"{source}: sources nest too deep")
        for line in Path(source).read_text().splitlines():
            match = SOURCE_LINE.match(line)
            if match and not Path(match.group(1)).is_absolute():
                expand(ROOT / match.group(1), depth + 1)
            else:
                lines.append(line)

    expand(path, 0)
    Path(target).write_text("\n".join(lines) + "\n")
    return str(target)


def layout_supplies(netlist, directions, def_path):
    """Supply of every layout instance, and of every netlist instance."""
    connections = gate_netlist.def_supplies(def_path, directions)
    domain = {}
    for instance, supply_pins in connections.items():
        nets = set(supply_pins.values())
        if len(nets) != 1 or not nets <= {SWITCHED, ALWAYS_ON}:
            raise TestPowerError(f"{instance} is supplied from {', '.join(sorted(nets))}")
        domain[instance] = nets.pop()
    simulated = {}
    for name, (cell, _) in netlist.instances.items():
        supply = power_off_sim.supply_of(name, cell, connections, directions)
        if supply is None:
            raise TestPowerError(f"{name.strip()} ({cell}) has no power pin in LEF")
        simulated[gate_netlist.unescape(name.strip())] = supply
    return domain, simulated


def measure(arguments, windows, constraints, layout, sessions, run_sessions):
    """Power of every window at every corner, in mW by supply. The shelf
    power method judges each window as a powered state of its own."""
    for window in windows:
        shelf_power.SCENARIOS[window["name"]] = (True, window["label"])
    mode = {}
    for kind in KINDS:
        mode[kind] = copy.copy(arguments)
        mode[kind].sdc = constraints[kind]
    jobs = [(corner, window) for corner in arguments.corners for window in windows]
    if run_sessions:
        def session(job):
            corner, window = job
            return shelf_power.run_session(mode[window["kind"]], corner, window["name"],
                                           sessions / "windows" / f"{window['name']}.vcd", sessions)
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            texts = list(pool.map(session, jobs))
    else:
        texts = []
        for corner, window in jobs:
            log_path = sessions / f"{corner}_{window['name']}.log"
            if not log_path.is_file():
                raise TestPowerError(f"{log_path}: missing")
            texts.append(log_path.read_text(errors="replace"))

    rows = []
    grouped = []
    for (corner, window), text in zip(jobs, texts):
        if "SHELF_POWER_END" not in text:
            raise TestPowerError(f"{corner} {window['name']}: session did not finish")
        sums, _, _, groups = shelf_power.supply_sums(mode[window["kind"]], corner, window["name"], text, sessions,
                                                     layout)
        always_on = sums[ALWAYS_ON][3] * 1e3
        switched = sums[SWITCHED][3] * 1e3
        rows.append({"corner": corner, **window, "cycles": window["end"] - window["start"],
                     "aon_mw": always_on, "sw_mw": switched, "total_mw": always_on + switched})
        for (supply, group), values in sorted(groups.items()):
            grouped.append([corner, window["name"], supply, group] + [f"{value * 1e3:.6f}" for value in values])
    return rows, grouped


# ==================================================================
# Figures and the limit
# ==================================================================

def summarize(rows, corners):
    """Average of each kind over its cycles, the windows' range, and the
    highest single cycle measured."""
    summary = []
    for corner in corners:
        for kind in KINDS:
            measured = [row for row in rows if row["corner"] == corner and row["kind"] == kind]
            windows = [row for row in measured if not row.get("peak")]
            cycles = sum(row["cycles"] for row in windows)
            average = {key: sum(row[key] * row["cycles"] for row in windows) / cycles
                       for key in ("aon_mw", "sw_mw", "total_mw")}
            singles = [row for row in measured if row["cycles"] == 1]
            peak = max(singles, key=lambda row: row["total_mw"]) if singles else None
            summary.append({"corner": corner, "kind": kind, "windows": len(windows), "cycles": cycles,
                            "average": average,
                            "lowest_window": min(row["total_mw"] for row in windows),
                            "highest_window": max(row["total_mw"] for row in windows),
                            "peak": peak})
    return summary


def write_report(rows, grouped, summary, arguments, facts, out):
    with open(out / "test_power.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["corner", "kind", "window", "block", "first_cycle", "cycles", "value_changes",
                         "macro_selects", "aon_mw", "sw_mw", "total_mw"])
        for row in rows:
            writer.writerow([row["corner"], row["kind"], row["name"], row["label"], row["start"], row["cycles"],
                             row["changes"], row["selects"],
                             f"{row['aon_mw']:.6f}", f"{row['sw_mw']:.6f}", f"{row['total_mw']:.6f}"])
    with open(out / "test_power_groups.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["corner", "window", "supply", "group", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw"])
        writer.writerows(grouped)
    with open(out / "test_power_summary.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["corner", "kind", "cycles", "aon_mw", "sw_mw", "total_mw", "peak_cycle",
                         "peak_aon_mw", "peak_sw_mw", "peak_total_mw", "limit_mw"])
        for entry in summary:
            peak = entry["peak"]
            writer.writerow([entry["corner"], entry["kind"], entry["cycles"]]
                            + [f"{entry['average'][key]:.6f}" for key in ("aon_mw", "sw_mw", "total_mw")]
                            + ([peak["start"]] + [f"{peak[key]:.6f}" for key in ("aon_mw", "sw_mw", "total_mw")]
                               if peak else ["", "", "", ""])
                            + [f"{arguments.limit_mw:.6f}"])

    header = (f"{'corner':<16} {'kind':<8} {'cycles':>6} {'AON':>9} {'SW':>9} {'total':>9}   "
              f"{'windows':>17}   {'peak cycle':>10} {'AON':>8} {'SW':>9} {'total':>9}")
    lines = [f"Scan test power in mW, patterns {' '.join(map(str, facts['sample']))} (seed {facts['seed']}) "
             f"of {facts['captures']}",
             header, "-" * len(header)]
    for entry in summary:
        average = entry["average"]
        peak = entry["peak"]
        peak_text = (f"{peak['start']:>10} {peak['aon_mw']:>8.3f} {peak['sw_mw']:>9.3f} {peak['total_mw']:>9.3f}"
                     if peak else f"{'n/a':>10}")
        lines.append(f"{entry['corner']:<16} {entry['kind']:<8} {entry['cycles']:>6} {average['aon_mw']:>9.3f} "
                     f"{average['sw_mw']:>9.3f} {average['total_mw']:>9.3f}   "
                     f"{entry['lowest_window']:>8.3f}-{entry['highest_window']:<8.3f}   {peak_text}")
    lines += ["",
              "Averages are taken over every cycle of the kind in the sample, and the windows column gives "
              "the range of the per-window averages.",
              f"The peak cycle is the highest of the single-cycle windows and of the {facts['peak_candidates']} "
              "cycles of each kind with the most value changes and with the most macro ports selected.",
              f"Limit: peak window sign-off power {arguments.limit_mw:.3f} mW, held by the averages "
              "at every corner."]
    (out / "test_power.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def check_limit(summary, limit):
    failures = []
    for entry in summary:
        total = entry["average"]["total_mw"]
        if not total < limit:
            failures.append(f"{entry['kind']} power {total:.3f} mW at {entry['corner']} is not below "
                            f"the peak window's {limit:.3f} mW")
        peak = entry["peak"]
        if peak and not peak["total_mw"] < limit:
            print(f"NOTE {entry['kind']} cycle {peak['start']} draws {peak['total_mw']:.3f} mW at "
                  f"{entry['corner']}, over the peak window's {limit:.3f} mW")
    return failures


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="layout folder with 6_final.v and 6_final.def")
    parser.add_argument("--stil", required=True, help="pattern view written for the netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell models; macros are stubbed")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME SPEF LIB",
                        help="corner name, its SPEF and its Liberty files")
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift mode")
    parser.add_argument("--capture-sdc", required=True, help="constraints of the capture mode")
    parser.add_argument("--limit-mw", type=float, required=True, help="sign-off power of the peak window")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--sim-options", default="", help="more words for the simulation")
    parser.add_argument("--random-start", default="", help="simulator words for a random start state")
    parser.add_argument("--macro-check", choices=("check", "report"), default="check",
                        help="whether a macro enable at 1 while shifting fails the run")
    parser.add_argument("--sta", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--jobs", type=int, default=4, help="power sessions side by side")
    parser.add_argument("--sample", type=int, default=MINIMUM_SAMPLE, help="patterns applied through the chains")
    parser.add_argument("--seed", type=int, default=1, help="seed of the sample and of the simulation")
    parser.add_argument("--peak-candidates", type=int, default=2,
                        help="busiest cycles of each kind and ranking measured alone")
    parser.add_argument("--sessions", help="folder of an earlier run whose power sessions are summed again")
    parser.add_argument("--out", default="build/checks/test_power")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = Path(arguments.results).resolve()
    arguments.results = results
    shelf_power.BENCH = pattern_bench.TOP
    started = time.monotonic()
    try:
        if arguments.sample < MINIMUM_SAMPLE:
            raise TestPowerError(f"a sample of {arguments.sample} patterns is under {MINIMUM_SAMPLE}")
        for suffix in ("v", "def"):
            if not (results / f"6_final.{suffix}").is_file():
                raise TestPowerError(f"{results}: no 6_final.{suffix}")
        arguments.corner_spef = {}
        arguments.corner_libs = {}
        for entry in arguments.corner:
            if len(entry) < 3:
                raise TestPowerError(f"--corner {' '.join(entry)}: give a name, a SPEF and Liberty files")
            for path in entry[1:]:
                if not Path(path).is_file():
                    raise TestPowerError(f"--corner {entry[0]}: no file {path}")
            arguments.corner_spef[entry[0]] = str(Path(entry[1]).resolve())
            arguments.corner_libs[entry[0]] = shelf_power.liberty_copies(entry[0], entry[2:], out)
        arguments.corners = list(arguments.corner_spef)
        constraints = {"shift": flat_constraints(arguments.shift_sdc, out / "shift.sdc"),
                       "capture": flat_constraints(arguments.capture_sdc, out / "capture.sdc")}

        if arguments.sessions:
            sessions = Path(arguments.sessions).resolve()
            facts = json.loads((sessions / "windows.json").read_text())
            windows = facts["windows"]
            netlist = gate_netlist.Netlist(results / "6_final.v")
            directions = gate_netlist.lef_directions(arguments.lef)
        else:
            sessions = out
            patterns, design, sample = pattern_bench.build(results / "6_final.v", arguments.stil, arguments.lef,
                                                           arguments.models, out / "bench", arguments.sample,
                                                           arguments.seed)
            netlist, directions = design.netlist, design.directions
            cycles = read_cycles(out / "bench" / "serial.vec", patterns.inputs.index("scan_en"))
            windows = cut_windows(cycles)
            print(f"serial run: patterns {' '.join(map(str, sample))} of {len(patterns.captures)}, "
                  f"{len(cycles)} cycles, {sum(1 for window in windows if window['kind'] == 'capture')} "
                  "capture windows")

            clock = time.monotonic()
            vcd, selects = simulate(arguments, windows, len(cycles), patterns.timing["rise"], out)
            simulated_seconds = time.monotonic() - clock
            print(f"simulation: {simulated_seconds:.0f} s, {vcd.stat().st_size / 1e6:.0f} MB of activity")

            clock = time.monotonic()
            dump = Dump(vcd)
            windows += peak_candidates(windows, dump, selects, arguments.peak_candidates)
            (out / "windows").mkdir(exist_ok=True)
            for window in windows:
                window["changes"] = dump.changes_between(window["start"] * PERIOD_NS, window["end"] * PERIOD_NS)
                window["selects"] = sum(selects[window["start"]:window["end"]])
                dump.cut(window["start"] * PERIOD_NS, window["end"] * PERIOD_NS,
                         out / "windows" / f"{window['name']}.vcd")
            print(f"windows: {len(windows)} cut in {time.monotonic() - clock:.0f} s")
            facts = {"sample": sample, "seed": arguments.seed, "captures": len(patterns.captures),
                     "cycles": len(cycles), "simulation_seconds": round(simulated_seconds),
                     "peak_candidates": arguments.peak_candidates, "windows": windows}
            (out / "windows.json").write_text(json.dumps(facts, indent=1) + "\n")

        layout = layout_supplies(netlist, directions, results / "6_final.def")
        clock = time.monotonic()
        rows, grouped = measure(arguments, windows, constraints, layout, sessions, not arguments.sessions)
        if not arguments.sessions:
            print(f"power: {len(rows)} sessions in {time.monotonic() - clock:.0f} s")
        summary = summarize(rows, arguments.corners)
    except (TestPowerError, shelf_power.ShelfError, stil_read.StilError, gate_netlist.NetlistError, OSError,
            ValueError, KeyError) as error:
        gate_netlist.fail(str(error))

    write_report(rows, grouped, summary, arguments, facts, out)
    print(f"run time {time.monotonic() - started:.0f} s")
    failures = check_limit(summary, arguments.limit_mw)
    if failures:
        for failure in failures:
            print(f"ERROR {failure}")
        gate_netlist.fail("test power")
    print("PASS test power")


if __name__ == "__main__":
    main()
