#!/usr/bin/env python3
# ------------------------------------------------------------------
# fault_check.py  Fault verdicts checked in the netlist simulation
# ------------------------------------------------------------------

import argparse
import itertools
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import pattern_bench  # noqa: E402
import stil_read  # noqa: E402

MINIMUM_COUNT = 200
CLASSES = {"DT", "DB", "AU", "UD", "TI", "UU", "BL"}
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!*+^])")
MUX = re.compile(r"^\(!(\w+)\*(\w+)\)\+\(\1\*(\w+)\)$")


class CheckError(Exception):
    pass


# ==================================================================
# Fault list and sample
# ==================================================================

def read_faults(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8:
            raise CheckError(f"{path}:{number}: {len(words)} fields, expected 8")
        instance, pin, stuck, kind, pattern, unit, cause, possible = words
        if stuck not in ("0", "1") or kind not in CLASSES or possible not in ("0", "1"):
            raise CheckError(f"{path}:{number}: {line}")
        if (kind == "DT") != (pattern != "-"):
            raise CheckError(f"{path}:{number}: class {kind} with first pattern {pattern}")
        faults.append({"line": number, "instance": instance, "pin": pin, "stuck": int(stuck), "class": kind,
                       "pattern": int(pattern) if pattern != "-" else None, "unit": unit,
                       "possible": possible == "1"})
    return faults


def draw(count, size, seed):
    """Distinct draws in order, so that a shorter run with the same seed
    takes the first draws of a longer one."""
    if size > count:
        raise CheckError(f"{size} draws from {count} faults")
    generator = random.Random(seed)
    chosen = []
    seen = set()
    while len(chosen) < size:
        index = generator.randrange(count)
        if index not in seen:
            seen.add(index)
            chosen.append(index)
    return chosen


# ==================================================================
# Fault sites
# ==================================================================

def liberty_functions(path):
    """Function of the output pin of every combinational cell."""
    functions = {}
    cell = None
    pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def verilog_of(function, values):
    """Liberty function as a Verilog expression over the given pin
    values. The two-input multiplexer is written as a conditional, which
    keeps its output known when both data inputs agree, as the kit's
    model does."""
    compact = function.replace(" ", "")
    match = MUX.match(compact)
    if match and match.group(1) in values:
        select, low, high = match.groups()
        return f"({values[select]} ? {values[high]} : {values[low]})"
    words = []
    position = 0
    previous = None
    while position < len(compact):
        token = FUNCTION_TOKEN.match(compact, position)
        if not token:
            raise CheckError(f"function {function} is not read")
        text = token.group(1)
        position = token.end()
        operand = text not in "()!*+^"
        if operand and previous is not None and previous not in "(!*+^":
            raise CheckError(f"function {function} joins terms without an operator")
        if operand:
            if text not in values:
                raise CheckError(f"function {function} names pin {text}, which the cell lacks")
            words.append(values[text])
        else:
            words.append({"!": "~", "*": " & ", "+": " | ", "^": " ^ "}.get(text, text))
        previous = "x" if operand else text
    return "(" + "".join(words) + ")"


class Sites:
    """Force statements of each fault. An output pin is forced on its net
    (the stem), or on the internal wire that the cell model buffers onto
    it, which every load sees alike. An input pin is forced on the
    cell's own copy of it where the model keeps one (the delayed_ wires
    of flops and clock gates); otherwise the cell's output is forced to
    its function with that input held (the branch)."""

    def __init__(self, netlist, directions, functions, models):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.by_name = {gate_netlist.unescape(name.strip()): name for name in netlist.instances}
        self.delayed = {}
        self.driven = {}
        for path in models:
            text = Path(path).read_text(errors="replace")
            for module in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)(.*?)^\s*endmodule", text,
                                      re.MULTILINE | re.DOTALL):
                name, ports, body = module.groups()
                ports = {port.strip() for port in ports.split(",")}
                self.delayed[name] = set(re.findall(r"\bdelayed_(\w+)\b", body))
                self.driven[name] = {pin: wire for pin, wire in re.findall(r"\bbuf\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", body)
                                     if pin in ports and wire not in ports}

    def kind(self, cell, pin):
        direction = self.directions.get(cell, {}).get(pin)
        if direction == "OUTPUT":
            return "driven" if pin in self.driven.get(cell, {}) else "stem"
        if direction != "INPUT":
            raise CheckError(f"pin {pin} of {cell} is {direction}")
        if pin in self.delayed.get(cell, set()):
            return "delayed"
        outputs = [name for name, kind in self.directions[cell].items() if kind == "OUTPUT"]
        if len(outputs) == 1 and outputs[0] in self.functions.get(cell, {}):
            return "function"
        raise CheckError(f"input {pin} of {cell} can be forced neither on a wire of its own nor through a function")

    def statements(self, fault):
        instance = self.by_name.get(fault["instance"])
        if instance is None:
            raise CheckError(f"fault site {fault['instance']} is not in the netlist")
        cell, pins = self.netlist.instances[instance]
        scope = pattern_bench.reference(instance)
        value = f"1'b{fault['stuck']}"
        kind = self.kind(cell, fault["pin"])
        if kind == "stem":
            return [f"force {scope}.{fault['pin']} = {value};"]
        if kind == "driven":
            return [f"force {scope}.{self.driven[cell][fault['pin']]} = {value};"]
        if kind == "delayed":
            return [f"force {scope}.delayed_{fault['pin']} = {value};"]
        output = [name for name, kind in self.directions[cell].items() if kind == "OUTPUT"][0]
        inputs = [name for name, kind in self.directions[cell].items() if kind == "INPUT"]
        values = {name: value if name == fault["pin"] else f"{scope}.{name}" for name in inputs}
        return [f"force {scope}.{output} = {verilog_of(self.functions[cell][output], values)};"]


# ==================================================================
# Check of the forcing itself
# ==================================================================

def write_site_check(path, sites, cells):
    """Every combinational cell against its forced function, over all
    three-valued inputs, every internal wire forced for an output seen at
    that output, and every delayed_ wire forced on one of two instances
    that share their inputs, which the other must not see."""
    lines = ["// Written by scripts/fault_check.py; not edited by hand.", "",
             "module site_check_tb;", "  int errors;", "  int checked;"]
    body = []
    for index, cell in enumerate(cells):
        inputs = [name for name, kind in sites.directions[cell].items() if kind == "INPUT"]
        outputs = [name for name, kind in sites.directions[cell].items() if kind == "OUTPUT"]
        stimulus = [f"in_{index}_{pin}" for pin in inputs]
        lines += [f"  logic {name};" for name in stimulus]
        lines += [f"  wire out_{index}_{pin}_a, out_{index}_{pin}_b;" for pin in outputs]
        for copy in ("a", "b"):
            connections = [f".{pin}(in_{index}_{pin})" for pin in inputs]
            connections += [f".{pin}(out_{index}_{pin}_{copy})" for pin in outputs]
            lines.append(f"  {cell} cell_{index}_{copy} ({', '.join(connections)});")
        for pin, wire in sites.driven.get(cell, {}).items():
            for value in "01":
                body += [f"    force cell_{index}_a.{wire} = 1'b{value};",
                         "    #1;",
                         "    checked++;",
                         f"    if (out_{index}_{pin}_a !== 1'b{value}) begin",
                         "      errors++;",
                         f"      $display(\"ERROR {cell}: forcing {wire} to {value} leaves {pin} at %b\", out_{index}_{pin}_a);",
                         "    end",
                         f"    release cell_{index}_a.{wire};"]
        delayed = [pin for pin in inputs if pin in sites.delayed.get(cell, set())]
        if delayed:
            for pin in delayed:
                body += [f"    in_{index}_{pin} = 1'b1;",
                         f"    force cell_{index}_a.delayed_{pin} = 1'b0;",
                         "    #1;",
                         f"    checked++;",
                         f"    if (cell_{index}_a.delayed_{pin} !== 1'b0 || cell_{index}_b.delayed_{pin} !== 1'b1"
                         f" || cell_{index}_a.{pin} !== 1'b1) begin",
                         f"      errors++;",
                         f"      $display(\"ERROR {cell}: forcing delayed_{pin} also moves the net on {pin}\");",
                         "    end",
                         f"    release cell_{index}_a.delayed_{pin};"]
            continue
        function = sites.functions[cell][outputs[0]]
        expression = verilog_of(function, {pin: f"in_{index}_{pin}" for pin in inputs})
        for combination in itertools.product("01x", repeat=len(inputs)):
            body += [f"    {name} = 1'b{value};" for name, value in zip(stimulus, combination)]
            body += ["    #1;",
                     "    checked++;",
                     f"    if (out_{index}_{outputs[0]}_a !== {expression}) begin",
                     "      errors++;",
                     f"      $display(\"ERROR {cell} {''.join(combination)}: model %b, forced function %b\", "
                     f"out_{index}_{outputs[0]}_a, {expression});",
                     "    end"]
    lines += ["", "  initial begin", "    errors = 0;", "    checked = 0;"] + body
    lines += ["    $display(\"%0d site checks, %0d errors\", checked, errors);",
              "    if (errors == 0 && checked > 0) begin",
              "      $display(\"SITE CHECK PASS\");",
              "      $finish;",
              "    end",
              "    $fatal(1, \"site check failed\");",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_fault_table(path, faults, statements):
    lines = ["// Written by scripts/fault_check.py from the fault list; not edited by hand.", "",
             "function automatic string fault_name(input int id);", "  case (id)"]
    for index, fault in enumerate(faults):
        lines.append(f"    {index}: return \"{fault['instance']} {fault['pin']} stuck-at {fault['stuck']}\";")
    lines += ["    default: return \"?\";", "  endcase", "endfunction", "",
              "task automatic inject_fault(input int id);", "  case (id)"]
    for index, forces in enumerate(statements):
        lines.append(f"    {index}: begin")
        lines += [f"      {statement}" for statement in forces]
        lines.append("    end")
    lines += ["    default: $fatal(1, \"no fault %0d in this build\", id);", "  endcase", "endtask", ""]
    Path(path).write_text("\n".join(lines))


# ==================================================================
# Runs
# ==================================================================

VERDICT = re.compile(r"^VERDICT (\d+) (DT|PD|ND) (\S+)$", re.MULTILINE)


def batch(command, build, rows, out, jobs, seed):
    if not rows:
        return [], 0.0
    out.mkdir(parents=True, exist_ok=True)
    (out / "rows_in.txt").write_text("\n".join(rows) + "\n")
    words = command + [str(build / "files.f"), pattern_bench.TOP, str(seed), str(out / "rows_in.txt"),
                       str(out / "result"), str(jobs)]
    start = time.monotonic()
    with open(out / "batch.log", "w") as log:
        subprocess.run(words, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    verdicts = []
    for row in range(len(rows)):
        stdout = out / "result" / "rows" / str(row) / "stdout"
        text = stdout.read_text(errors="replace") if stdout.exists() else ""
        match = VERDICT.search(text)
        if not match:
            raise CheckError(f"row {row} of {out} gave no verdict, see {stdout}")
        verdicts.append((match.group(2), None if match.group(3) == "-" else int(match.group(3))))
    return verdicts, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True, help="fault list of the fault simulation")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell models; macros are stubbed")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--batch", required=True, help="command that runs the rows of one build")
    parser.add_argument("--count", type=int, default=MINIMUM_COUNT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side, at most 4")
    parser.add_argument("--out", default="build/checks/fault_check")
    arguments = parser.parse_args()

    if not 1 <= arguments.jobs <= 4:
        gate_netlist.fail(f"{arguments.jobs} simulations side by side, at most 4")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Sample and fault sites
    try:
        faults = read_faults(arguments.faults)
        chosen = [faults[index] for index in draw(len(faults), arguments.count, arguments.seed)]
        patterns, design, _ = pattern_bench.build(arguments.netlist, arguments.stil, arguments.lef,
                                                  arguments.models, out)
        sites = Sites(design.netlist, design.directions, liberty_functions(arguments.liberty), arguments.models)
        statements = [sites.statements(fault) for fault in chosen]
    except (CheckError, stil_read.StilError, gate_netlist.NetlistError) as error:
        gate_netlist.fail(str(error))
    if arguments.count < MINIMUM_COUNT:
        print(f"NOTE {arguments.count} faults drawn, fewer than the {MINIMUM_COUNT} of a verdict check")
    print(f"{len(chosen)} of {len(faults)} faults drawn with seed {arguments.seed}; "
          f"{len(patterns.captures)} capture patterns after the chain test")
    (out / "sample.txt").write_text("".join(f"{fault['line']}\n" for fault in chosen))

    # The forcing itself, on every logic cell type of the netlist
    cells = sorted({cell for cell, _ in design.netlist.instances.values()
                    if cell not in design.macro_types
                    and any(kind == "INPUT" for kind in design.directions[cell].values())})
    check = out / "site_check"
    check.mkdir(exist_ok=True)
    write_site_check(check / "site_check_tb.sv", sites, cells)
    (check / "files.f").write_text("\n".join(str(Path(model).resolve()) for model in arguments.models)
                                   + f"\n{(check / 'site_check_tb.sv').resolve()}\n")
    passed, log = gate_netlist.run_simulation(arguments.simulate.split(), check / "files.f", "site_check_tb", 1,
                                             check / "simulation.log", "SITE CHECK PASS")
    for line in log.splitlines():
        if line.startswith(("ERROR", "SITE CHECK")) or line.endswith("errors"):
            print(f"  {line}")
    if not passed:
        gate_netlist.fail(f"forcing of fault sites, see {check / 'simulation.log'}")
    for kind in ("serial", "parallel"):
        write_fault_table(out / kind / "pattern_faults.svh", chosen, statements)
    print(f"bench and {len(cells)} forced cell types ready in {time.monotonic() - start:.1f} s")

    # Chain test through the chains, then captures loaded in parallel up
    # to the first detecting pattern of the list, or all of them
    command = arguments.batch.split()
    flush = (out / "flush.vec").resolve()
    rows = [f"+serial={flush} +fault={index} +macro_check=report" for index in range(len(chosen))]
    try:
        first, seconds = batch(command, out / "serial", rows, out / "chain_test", arguments.jobs, arguments.seed)
        print(f"chain test: {len(rows)} simulations in {seconds:.0f} s")
        later = [index for index, fault in enumerate(chosen)
                 if first[index][0] != "DT" and fault["pattern"] != 0]
        parallel = (out / "parallel.vec").resolve()
        rows = [f"+parallel={parallel} +fault={index} +macro_check=report "
                f"+last_pattern={chosen[index]['pattern'] or 0}" for index in later]
        second, seconds = batch(command, out / "parallel", rows, out / "captures", arguments.jobs, arguments.seed)
        applied = sum(chosen[index]["pattern"] or len(patterns.captures) for index in later)
        print(f"captures: {len(rows)} simulations, at most {applied} patterns in all, in {seconds:.0f} s")
    except CheckError as error:
        gate_netlist.fail(str(error))

    # Verdicts
    results = []
    for index, fault in enumerate(chosen):
        verdict, pattern = first[index]
        if verdict != "DT" and index in later:
            captured = second[later.index(index)]
            if captured[0] == "DT" or verdict == "ND":
                verdict, pattern = captured
        listed = "DT" if fault["class"] == "DT" else "not DT"
        simulated = "DT" if verdict == "DT" else "not DT"
        results.append((fault, verdict, pattern, listed == simulated))

    lines = [f"{'line':>7}  {'instance':<48} {'pin':<7} {'sa':>2}  {'list':<4} {'first':>5}  "
             f"{'netlist':<7} {'first':>5}  agree"]
    for fault, verdict, pattern, agree in results:
        lines.append(f"{fault['line']:>7}  {fault['instance'][:48]:<48} {fault['pin']:<7} {fault['stuck']:>2}  "
                     f"{fault['class']:<4} {fault['pattern'] if fault['pattern'] is not None else '-':>5}  "
                     f"{verdict:<7} {pattern if pattern is not None else '-':>5}  {'yes' if agree else 'NO'}")
    (out / "verdicts.txt").write_text("\n".join(lines) + "\n")

    listed_dt = [result for result in results if result[0]["class"] == "DT"]
    others = [result for result in results if result[0]["class"] != "DT"]
    marked = [result for result in results if result[0]["possible"]]
    disagreements = [result for result in results if not result[3]]
    same_first = sum(1 for fault, verdict, pattern, _ in listed_dt if verdict == "DT" and pattern == fault["pattern"])
    print(f"{'':<34} {'faults':>6}  {'agree':>5}")
    print(f"{'detected in the list':<34} {len(listed_dt):>6}  {sum(r[3] for r in listed_dt):>5}")
    print(f"{'not detected in the list':<34} {len(others):>6}  {sum(r[3] for r in others):>5}")
    print(f"{'marked possibly detected':<34} {len(marked):>6}  {sum(r[3] for r in marked):>5}")
    print(f"first detecting pattern equal on {same_first} of {len(listed_dt)} detected faults")
    print(f"netlist verdicts: {sum(r[1] == 'DT' for r in results)} DT, {sum(r[1] == 'PD' for r in results)} "
          f"possibly detected through X only, {sum(r[1] == 'ND' for r in results)} not detected")
    for fault, verdict, pattern, _ in disagreements[:20]:
        print(f"ERROR line {fault['line']}: {fault['instance']} {fault['pin']} stuck-at {fault['stuck']} is "
              f"{fault['class']} {fault['pattern'] if fault['pattern'] is not None else '-'} in the list, "
              f"{verdict} {pattern if pattern is not None else '-'} in the netlist simulation")
    print(f"verdicts in {out / 'verdicts.txt'}, whole check {time.monotonic() - start:.0f} s")
    if disagreements:
        gate_netlist.fail(f"{len(disagreements)} of {len(results)} verdicts disagree")
    print(f"PASS fault verdicts, {len(results)} of {len(results)} agree")


if __name__ == "__main__":
    main()
