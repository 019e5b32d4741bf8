#!/usr/bin/env python3
# ------------------------------------------------------------------
# pattern_bench.py  Netlist pattern bench from a STIL view
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import stil_read  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/pattern_tb.sv"
TOP = "pattern_tb"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
ENABLE = re.compile(r"^[AB]_(BIST_)?MEN$")
BUS_PIN = re.compile(r"^(\w+)\[(\d+)\]$")
MINIMUM_SAMPLE = 32


def reference(instance):
    """Hierarchical name of an instance as the netlist spells it, with an
    escaped name keeping its closing space."""
    return f"dut.{instance}"


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# ==================================================================
# Netlist against the view
# ==================================================================

class Design:
    """The netlist, its macros and its scan flops in the order of the view."""

    def __init__(self, netlist_path, lefs, models, patterns):
        self.netlist = gate_netlist.Netlist(netlist_path)
        self.directions = gate_netlist.lef_directions(lefs)
        modelled = set()
        for path in models:
            modelled |= set(MODULE.findall(Path(path).read_text(errors="replace")))
        self.macro_types = sorted({cell for cell, _ in self.netlist.instances.values() if cell not in modelled})
        for cell in self.macro_types:
            if cell not in self.directions:
                raise gate_netlist.NetlistError(f"{cell} has neither a cell model nor a LEF view for its stub")
        self._check_ports(patterns)
        self._map_flops(patterns)
        self._find_enables()

    def _check_ports(self, patterns):
        bits = {"input": set(), "output": set()}
        for name, direction in self.netlist.ports.items():
            if direction not in bits:
                raise gate_netlist.NetlistError(f"port {name} is {direction}")
            if name in self.netlist.vectors:
                msb, lsb = self.netlist.vectors[name]
                bits[direction] |= {f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)}
            else:
                bits[direction].add(name)
        for direction, listed in (("input", patterns.inputs), ("output", patterns.outputs)):
            missing = sorted(bits[direction] - set(listed))
            extra = sorted(set(listed) - bits[direction])
            if missing or extra:
                raise gate_netlist.NetlistError(f"{direction} ports of the view and the netlist differ: "
                                                f"{', '.join((missing + extra)[:6])}")

    def _map_flops(self, patterns):
        by_name = {gate_netlist.unescape(name.strip()): name for name in self.netlist.instances}
        self.flops = []
        for cell_name in patterns.flops:
            instance = by_name.get(cell_name)
            if instance is None:
                raise gate_netlist.NetlistError(f"scan cell {cell_name} of the view is not in the netlist")
            pins = self.netlist.instances[instance][1]
            if "SCD" not in pins or "Q" not in pins:
                raise gate_netlist.NetlistError(f"scan cell {cell_name} is a {self.netlist.instances[instance][0]}")
            self.flops.append(instance)
        scan_flops = {name for name, (cell, pins) in self.netlist.instances.items() if "SCD" in pins}
        missing = sorted(name.strip() for name in scan_flops - set(self.flops))
        if missing:
            raise gate_netlist.NetlistError(f"{len(missing)} scan flops of the netlist are on no chain of the view, "
                                            f"{', '.join(missing[:4])}")

    def _find_enables(self):
        self.enables = []
        self.unselected = []
        for name, (cell, pins) in sorted(self.netlist.instances.items()):
            if cell not in self.macro_types:
                continue
            found = [pin for pin in pins if ENABLE.match(pin)]
            if not found:
                self.unselected.append(name.strip())
            self.enables += [(name, pin) for pin in sorted(found)]


# ==================================================================
# Generated sources
# ==================================================================

def write_stubs(path, design):
    lines = ["// Written by scripts/pattern_bench.py from the macros' LEF pins; not",
             "// edited by hand. Every output is unknown, so read data stays unknown.",
             ""]
    for cell in design.macro_types:
        ports = {}
        for pin, direction in design.directions[cell].items():
            if direction not in ("INPUT", "OUTPUT", "INOUT"):
                continue
            match = BUS_PIN.match(pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            entry = ports.setdefault(base, {"direction": direction, "bits": set()})
            if bit is not None:
                entry["bits"].add(bit)
        lines.append(f"module {cell} ({', '.join(ports)});")
        for base, entry in ports.items():
            width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
            lines.append(f"  {entry['direction'].lower()} {width}{base};")
        for base, entry in ports.items():
            if entry["direction"] == "OUTPUT":
                lines.append(f"  assign {base} = 'x;")
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_dut(path, design):
    netlist = design.netlist
    lines = ["// Written by scripts/pattern_bench.py from the netlist's ports; not edited",
             "// by hand.",
             ""]
    for name in netlist.port_order:
        kind = "logic" if netlist.ports[name] == "input" else "wire "
        width = f"[{netlist.vectors[name][0]}:{netlist.vectors[name][1]}]" if name in netlist.vectors else ""
        lines.append(f"  {kind} {width:9} {name};")
    connections = [f"    .{name} ({name})" for name in netlist.port_order]
    lines += ["", f"  {netlist.module} dut (", ",\n".join(connections), "  );", ""]
    Path(path).write_text("\n".join(lines))


def concatenation(items, indent="    "):
    lines = []
    for start in range(0, len(items), 4):
        lines.append(indent + ", ".join(items[start:start + 4]) + ("," if start + 4 < len(items) else ""))
    return lines


def name_function(name, names):
    lines = [f"function automatic string {name}(input int k);", "  case (k)"]
    lines += [f"    {k}: return {quoted(item)};" for k, item in enumerate(names)]
    lines += ["    default: return \"?\";", "  endcase", "endfunction", ""]
    return lines


def write_tables(path, patterns, design, parallel):
    """Signal, flop and macro tables of the bench. Vectors are packed
    first signal first, so item k of a list is bit WIDTH-1-k. A build
    without parallel loads forces no net, which keeps the simulation of
    serial shifts fast."""
    inputs = patterns.inputs
    outputs = patterns.outputs
    flops = design.flops
    scan_outs = {chain["ScanOut"] for chain in patterns.stil.chains}
    lines = ["// Written by scripts/pattern_bench.py from the STIL view and the netlist;",
             "// not edited by hand.",
             "",
             f"localparam int INPUTS  = {len(inputs)};",
             f"localparam int OUTPUTS = {len(outputs)};",
             f"localparam int FLOPS   = {len(flops)};",
             f"localparam int ENABLES = {max(len(design.enables), 1)};",
             f"localparam int ENABLES_WATCHED = {len(design.enables)};",
             "",
             f"localparam logic [OUTPUTS-1:0] SCAN_OUTPUTS = "
             f"{len(outputs)}'b{''.join('1' if name in scan_outs else '0' for name in outputs)};",
             "",
             "logic [INPUTS-1:0]  drive;",
             "logic [INPUTS-1:0]  pulse;",
             "logic [OUTPUTS-1:0] output_care;",
             "logic [OUTPUTS-1:0] output_expect;",
             "logic [FLOPS-1:0]   load_vector;",
             "logic [FLOPS-1:0]   unload_care;",
             "logic [FLOPS-1:0]   unload_expect;",
             "",
             "task automatic set_inputs(input logic [INPUTS-1:0] values);",
             "  {"]
    lines += concatenation(inputs)
    lines += ["  } = values;", "endtask", "",
              "function automatic logic [OUTPUTS-1:0] observed_outputs();",
              "  return {"]
    lines += concatenation(outputs)
    lines += ["  };", "endfunction", "",
              "function automatic logic [FLOPS-1:0] sampled_flops();",
              "  return {"]
    lines += concatenation([f"{reference(flop)}.Q" for flop in flops])
    lines += ["  };", "endfunction", "",
              "function automatic logic [ENABLES-1:0] macro_enables();",
              "  return {"]
    lines += concatenation([f"{reference(instance)}.{pin}" for instance, pin in design.enables] or ["1'b0"])
    lines += ["  };", "endfunction", ""]

    lines += ["task automatic force_load();"]
    if parallel:
        last = len(flops) - 1
        lines += [f"  force {reference(flop)}.SCD = load_vector[{last - k}];" for k, flop in enumerate(flops)]
    else:
        lines += ["  $fatal(1, \"this build loads through the chains only\");"]
    lines += ["endtask", "", "task automatic release_load();"]
    if parallel:
        lines += [f"  release {reference(flop)}.SCD;" for flop in flops]
    lines += ["endtask", ""]
    lines += name_function("flop_name", [gate_netlist.unescape(flop.strip()) for flop in flops])
    lines += name_function("output_name", outputs)
    Path(path).write_text("\n".join(lines))


def write_no_faults(path):
    Path(path).write_text("\n".join([
        "// Written by scripts/pattern_bench.py; a good-machine build holds no faults.",
        "",
        "longint probe_cycles;",
        "longint probe_errors;",
        "longint probe_opposite;",
        "",
        "function automatic string fault_name(input int id);",
        "  return \"none\";",
        "endfunction",
        "",
        "task automatic inject_fault(input int id);",
        "  $fatal(1, \"fault %0d given to a build without faults\", id);",
        "endtask",
        "",
        "task automatic probe_fault(input int id);",
        "endtask",
        ""]))


# ==================================================================
# Build and runs
# ==================================================================

def build(netlist_path, stil_path, lefs, models, out, sample_size=MINIMUM_SAMPLE, seed=1):
    """Reads the view back, checks it against the netlist and writes the
    vectors, the macro stubs, and the tables and file list of a serial
    and a parallel build into out."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    patterns = stil_read.Patterns(stil_path)
    if patterns.stil.sha is None:
        raise stil_read.StilError("the view names no netlist checksum")
    if patterns.stil.sha != sha256(netlist_path):
        raise stil_read.StilError(f"the view was written for netlist sha256 {patterns.stil.sha[:12]}..., "
                                  f"not for {netlist_path}")
    design = Design(netlist_path, lefs, models, patterns)
    sample = stil_read.choose_sample(len(patterns.captures), sample_size, seed)

    (out / "parallel.vec").write_text("\n".join(patterns.parallel_lines()) + "\n")
    (out / "flush.vec").write_text("\n".join(patterns.flush_lines()) + "\n")
    (out / "serial.vec").write_text("\n".join(patterns.serial_lines(sample)) + "\n")
    write_stubs(out / "macro_stubs.v", design)
    write_dut(out / "pattern_dut.svh", design)
    sources = [Path(model).resolve() for model in models]
    sources += [(out / "macro_stubs.v").resolve(), Path(netlist_path).resolve(), BENCH]
    for kind in ("serial", "parallel"):
        folder = out / kind
        folder.mkdir(exist_ok=True)
        write_tables(folder / "pattern_tables.svh", patterns, design, kind == "parallel")
        write_no_faults(folder / "pattern_faults.svh")
        include = [f"+incdir+{folder.resolve()}", f"+incdir+{out.resolve()}"]
        (folder / "files.f").write_text("\n".join(include + [str(source) for source in sources])
                                        + "\n")
    return patterns, design, sample


def summary(log):
    keep = ("ERROR", "NOTE", "patterns loaded", "compared bits", "macro enables", "PATTERN BENCH")
    return [line for line in log.splitlines() if line.startswith(keep)]


def run(command, out, name, plusargs, seed):
    start = time.monotonic()
    passed, log = gate_netlist.run_simulation(command, out / name / "files.f", TOP, seed, out / f"{name}.log",
                                             "PATTERN BENCH PASS", plusargs)
    elapsed = time.monotonic() - start
    for line in summary(log):
        print(f"  {line}")
    print(f"{name}: {'pass' if passed else 'FAIL'} in {elapsed:.1f} s, see {out / f'{name}.log'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell models; macros are stubbed")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--runs", default="parallel,serial", help="parallel, serial or both")
    parser.add_argument("--sample", type=int, default=MINIMUM_SAMPLE, help="patterns applied serially")
    parser.add_argument("--seed", type=int, default=1, help="seed of the serial sample")
    parser.add_argument("--last-pattern", type=int, default=0, help="parallel run stops after this pattern")
    parser.add_argument("--macro-check", choices=("check", "report"), default="check",
                        help="whether a macro enable at 1 while shifting fails the run")
    parser.add_argument("--out", default="build/checks/pattern_bench")
    arguments = parser.parse_args()

    runs = arguments.runs.split(",")
    if not runs or set(runs) - {"parallel", "serial"}:
        gate_netlist.fail(f"runs {arguments.runs}")
    if arguments.sample < MINIMUM_SAMPLE:
        gate_netlist.fail(f"a serial sample of {arguments.sample} is under {MINIMUM_SAMPLE}")
    out = Path(arguments.out)

    start = time.monotonic()
    try:
        patterns, design, sample = build(arguments.netlist, arguments.stil, arguments.lef, arguments.models, out,
                                         arguments.sample, arguments.seed)
    except (stil_read.StilError, gate_netlist.NetlistError) as error:
        gate_netlist.fail(str(error))
    print(f"view: {len(patterns.captures)} captures, {len(patterns.flops)} flops on {len(patterns.stil.chains)} "
          f"chains, {len(design.macro_types)} macro types stubbed, {len(design.enables)} macro enables watched")
    if design.unselected:
        print(f"macros without an enable pin: {' '.join(design.unselected[:8])}")
    print(f"serial sample, seed {arguments.seed}: patterns {' '.join(map(str, sample))}")
    print(f"bench written in {time.monotonic() - start:.1f} s")

    command = arguments.simulate.split()
    checks = [f"+macro_check={arguments.macro_check}"]
    passed = True
    if "parallel" in runs:
        last = [f"+last_pattern={arguments.last_pattern}"] if arguments.last_pattern else []
        passed &= run(command, out, "parallel", [f"+parallel={(out / 'parallel.vec').resolve()}"] + checks + last, 1)
    if "serial" in runs:
        passed &= run(command, out, "serial", [f"+serial={(out / 'serial.vec').resolve()}"] + checks, 1)
    if not passed:
        gate_netlist.fail("pattern bench")
    print("PASS pattern bench")


if __name__ == "__main__":
    main()
