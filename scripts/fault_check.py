#!/usr/bin/env python3
# ------------------------------------------------------------------
# fault_check.py  Fault verdicts checked in the netlist simulation
# ------------------------------------------------------------------

import argparse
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

MINIMUM_PER_KIND = 100
CLASSES = {"DT", "DB", "AU", "UD", "TI", "UU", "BL"}
KINDS = ("chain", "capture", "undetected")
UNCONNECTED = "1'bz"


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
        if cause == "shift" and kind != "DT":
            raise CheckError(f"{path}:{number}: class {kind} credited to the shift")
        faults.append({"line": number, "instance": instance, "pin": pin, "stuck": int(stuck), "class": kind,
                       "pattern": int(pattern) if pattern != "-" else None, "unit": unit, "cause": cause,
                       "possible": possible == "1"})
    return faults


def kind_of(fault):
    if fault["class"] == "DT":
        return "chain" if fault["pattern"] == 0 else "capture"
    return "undetected" if fault["class"] in ("AU", "UD") else None


def shifted(fault):
    """A capture fault that the fault simulation credits to the serial
    load or unload of its pattern, which a parallel load cannot show."""
    return kind_of(fault) == "capture" and fault["cause"] == "shift"


def draw(faults, kinds, size, seed):
    """A seeded sample of each kind, in the order of the kinds."""
    generator = random.Random(seed)
    chosen = []
    for kind in kinds:
        pool = [fault for fault in faults if kind_of(fault) == kind]
        if len(pool) < size:
            raise CheckError(f"{size} draws of kind {kind} from {len(pool)} faults")
        chosen += generator.sample(pool, size)
    return chosen


def listed_sample(faults, path):
    by_line = {fault["line"]: fault for fault in faults}
    chosen = []
    for word in Path(path).read_text().split():
        if int(word) not in by_line:
            raise CheckError(f"line {word} of the sample is no fault of the list")
        chosen.append(by_line[int(word)])
    return chosen


# ==================================================================
# Injection in a copy of the netlist
# ==================================================================

class Injection:
    """A copy of the netlist in which every sampled fault sits behind a
    selector of its own. An input pin is moved onto a new net that the
    selector drives from the original one, so that the other loads of
    that net keep their value (a branch fault). An output pin is moved
    onto a new net, and the selector drives the original net from it (a
    stem fault). Bit k of fault_on selects fault k."""

    SITE = "fault_site_{}"

    def __init__(self, netlist_path, netlist, directions):
        self.text = Path(netlist_path).read_text()
        self.netlist = netlist
        self.directions = directions
        self.by_name = {gate_netlist.unescape(name.strip()): name for name in netlist.instances}
        self.loads = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
        for word in ("fault_on", "fault_site_"):
            if word in self.text:
                raise CheckError(f"the netlist already holds a name with {word}")

    def site(self, fault):
        instance = self.by_name.get(fault["instance"])
        if instance is None:
            raise CheckError(f"fault site {fault['instance']} is not in the netlist")
        cell, pins = self.netlist.instances[instance]
        direction = self.directions.get(cell, {}).get(fault["pin"])
        if direction not in ("INPUT", "OUTPUT"):
            raise CheckError(f"pin {fault['pin']} of {cell} is {direction}")
        return instance, cell, direction, pins.get(fault["pin"])

    def write(self, path, faults, unchanged=None):
        """The copy with the faults in place. The fault numbered unchanged
        keeps its pin on the original net, for a force on the port."""
        text = self.text
        wires = []
        assigns = []
        for index, fault in enumerate(faults):
            instance, cell, direction, _ = self.site(fault)
            if index == unchanged:
                continue
            statement = re.compile(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(instance.strip())
                                   + r"\s*\(", re.MULTILINE)
            found = list(statement.finditer(text))
            if len(found) != 1:
                raise CheckError(f"instance {fault['instance']} found {len(found)} times in the netlist text")
            end = text.index(";", found[0].end())
            connection = re.compile(r"\.(" + re.escape(fault["pin"]) + r")\s*\(([^()]*)\)")
            pins = list(connection.finditer(text, found[0].end(), end))
            if len(pins) != 1:
                raise CheckError(f"pin {fault['pin']} of {fault['instance']} found {len(pins)} times")
            net = pins[0].group(2).strip()
            net = net + " " if net.startswith("\\") else net
            site = self.SITE.format(index)
            text = text[:pins[0].start(2)] + site + text[pins[0].end(2):]
            wires.append(f"  wire {site};")
            stuck = f"1'b{fault['stuck']}"
            if direction == "INPUT":
                assigns.append(f"  assign {site} = fault_on[{index}] ? {stuck} : {net or UNCONNECTED};")
            elif net:
                assigns.append(f"  assign {net} = fault_on[{index}] ? {stuck} : {site};")
        header = re.search(r"\bmodule\s+\w+\s*(\([^;]*\))?\s*;", text)
        footer = text.rindex("endmodule")
        text = (text[:header.end()] + "\n" + f"  wire [{len(faults) - 1}:0] fault_on;\n" + "\n".join(wires) + "\n"
                + text[header.end():footer] + "\n".join(assigns) + "\n" + text[footer:])
        Path(path).write_text(text)

    def probe(self, faults):
        """The first sampled input-pin fault on a net with another load,
        with that other load, on a pin with no other sampled fault. A
        capture fault is taken first, since its detecting pattern sets
        the net to the opposite value."""
        order = sorted(range(len(faults)), key=lambda index: kind_of(faults[index]) != "capture")
        pins = [(fault["instance"], fault["pin"]) for fault in faults]
        for index in order:
            fault = faults[index]
            if pins.count((fault["instance"], fault["pin"])) > 1:
                continue
            instance, _, direction, net = self.site(fault)
            if direction != "INPUT" or net is None or net.startswith("1'b"):
                continue
            others = [load for load in self.loads.get(net, []) if load != (instance, fault["pin"])]
            if others:
                return index, instance, fault["pin"], net, others[0]
        raise CheckError("no sampled input-pin fault sits on a net with two loads")


def write_fault_table(path, faults, probe, port_force):
    """Fault names, the selection of one fault, and the probe of one
    branch fault at every strobe. With port_force, the probe's fault is
    forced on the instance's port of the original net instead, which the
    simulator applies to the whole net, so that the probe must fail."""
    index, instance, pin, net, (other, other_pin) = probe
    stuck = faults[index]["stuck"]
    scope = pattern_bench.reference(instance)
    lines = ["// Written by scripts/fault_check.py from the fault list; not edited by hand.", "",
             f"localparam int FAULTS = {len(faults)};", "",
             "longint probe_cycles;", "longint probe_errors;", "longint probe_opposite;", "",
             "function automatic string fault_name(input int id);", "  case (id)"]
    for number, fault in enumerate(faults):
        lines.append(f"    {number}: return \"{fault['instance']} {fault['pin']} stuck-at {fault['stuck']}\";")
    lines += [f"    {len(faults)}: return \"none, the control run\";",
              "    default: return \"?\";", "  endcase", "endfunction", "",
              "task automatic inject_fault(input int id);",
              "  logic [FAULTS-1:0] selected;",
              "  if (id < 0 || id > FAULTS)",
              "    $fatal(1, \"no fault %0d in this build\", id);",
              "  selected = '0;",
              "  if (id < FAULTS)",
              "    selected[id] = 1'b1;",
              "  force dut.fault_on = selected;"]
    if port_force:
        lines += [f"  if (id == {index})", f"    force {scope}.{pin} = 1'b{stuck};"]
    lines += ["endtask", "",
              f"// Fault {index} is the branch of {net.strip()} into {instance.strip()} {pin}; the net's",
              f"// load {other.strip()} {other_pin} must follow the net while the branch holds {stuck}.",
              "task automatic probe_fault(input int id);",
              f"  if (id != {index})",
              "    return;",
              "  probe_cycles++;",
              f"  if ({scope}.{pin} !== 1'b{stuck} || {pattern_bench.reference(other)}.{other_pin} !== dut.{net})",
              "    probe_errors++;",
              f"  if (dut.{net} === 1'b{1 - stuck})",
              "    probe_opposite++;",
              "endtask", ""]
    Path(path).write_text("\n".join(lines))


# ==================================================================
# Runs
# ==================================================================

VERDICT = re.compile(r"^VERDICT (\d+) (DT|PD|ND) (\S+)$", re.MULTILINE)
PROBE = re.compile(r"^branch probe: (\d+) strobes, (\d+) errors, (\d+) opposite$", re.MULTILINE)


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


def read_probe(path):
    match = PROBE.search(Path(path).read_text(errors="replace")) if Path(path).exists() else None
    if not match:
        raise CheckError(f"no branch probe line in {path}")
    return tuple(int(value) for value in match.groups())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True, help="fault list of the fault simulation")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell models; macros are stubbed")
    parser.add_argument("--batch", required=True, help="command that runs the rows of one build")
    parser.add_argument("--per-kind", type=int, default=MINIMUM_PER_KIND, help="faults drawn of each kind")
    parser.add_argument("--kinds", default=",".join(KINDS))
    parser.add_argument("--sample", help="fault list lines to check in place of a draw")
    parser.add_argument("--seed", type=int, default=1, help="seed of the draw and of the random start")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side, at most 4")
    parser.add_argument("--port-force-probe", action="store_true",
                        help="force the probed fault on its instance port instead, which must fail the probe")
    parser.add_argument("--out", default="build/checks/fault_check")
    arguments = parser.parse_args()

    kinds = arguments.kinds.split(",")
    if not kinds or set(kinds) - set(KINDS):
        gate_netlist.fail(f"kinds {arguments.kinds}")
    if not 1 <= arguments.jobs <= 4:
        gate_netlist.fail(f"{arguments.jobs} simulations side by side, at most 4")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    # Sample, bench and the netlist copy with the faults
    try:
        faults = read_faults(arguments.faults)
        if arguments.sample:
            chosen = listed_sample(faults, arguments.sample)
        else:
            chosen = draw(faults, kinds, arguments.per_kind, arguments.seed)
        patterns, design, _ = pattern_bench.build(arguments.netlist, arguments.stil, arguments.lef,
                                                  arguments.models, out)
        injection = Injection(arguments.netlist, design.netlist, design.directions)
        probe = injection.probe(chosen)
        injection.write(out / "faulted.v", chosen, probe[0] if arguments.port_force_probe else None)
    except (CheckError, stil_read.StilError, gate_netlist.NetlistError) as error:
        gate_netlist.fail(str(error))
    if arguments.per_kind < MINIMUM_PER_KIND and not arguments.sample:
        print(f"NOTE {arguments.per_kind} faults of each kind, fewer than the {MINIMUM_PER_KIND} of a verdict check")
    (out / "sample.txt").write_text("".join(f"{fault['line']}\n" for fault in chosen))
    original = str(Path(arguments.netlist).resolve())
    for build in ("serial", "parallel"):
        write_fault_table(out / build / "pattern_faults.svh", chosen, probe, arguments.port_force_probe)
        files = (out / build / "files.f").read_text().splitlines()
        if files.count(original) != 1:
            gate_netlist.fail(f"the file list of the {build} build does not name {original} once")
        files[files.index(original)] = str((out / "faulted.v").resolve())
        (out / build / "files.f").write_text("\n".join(files) + "\n")
    counts = {kind: sum(kind_of(fault) == kind for fault in chosen) for kind in KINDS}
    print(f"{len(chosen)} of {len(faults)} faults, seed {arguments.seed}: "
          + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS)
          + f" ({sum(map(shifted, chosen))} of them credited to a serial load or unload)"
          + f"; {len(patterns.captures)} capture patterns after the chain test")
    print(f"branch probe on fault {probe[0]}: {probe[1].strip()} {probe[2]}, net {probe[3].strip()} also "
          f"loads {probe[4][0].strip()} {probe[4][1]}")
    print(f"bench and netlist copy ready in {time.monotonic() - start:.1f} s")

    # Every fault and the control run through the chain test from a
    # random start. A capture fault credited to the shift then runs the
    # chain test and the patterns up to its listed one through the chains,
    # and the other capture faults load in parallel up to theirs. An
    # undetected fault and the control load every pattern in parallel,
    # and also run through the chains up to the last pattern that the
    # list credits to a shift, since a parallel load hides a shift fault.
    command = arguments.batch.split()
    control = len(chosen)
    flush = (out / "flush.vec").resolve()
    parallel = (out / "parallel.vec").resolve()
    graded_shift = max((fault["pattern"] for fault in faults if shifted(fault)), default=0)
    through_chains = {index: fault["pattern"] for index, fault in enumerate(chosen) if shifted(fault)}
    loads = (out / "shift_loads.vec").resolve()
    if graded_shift:
        loads.write_text("\n".join(patterns.serial_lines(list(range(1, graded_shift + 1)))) + "\n")
    rows = [f"+serial={flush} +fault={index} +macro_check=report" for index in range(control + 1)]
    try:
        first, seconds = batch(command, out / "serial", rows, out / "chain_test", arguments.jobs, arguments.seed)
        print(f"chain test: {len(rows)} simulations in {seconds:.0f} s")

        later = [index for index, fault in enumerate(chosen) if kind_of(fault) == "capture"
                 and index not in through_chains]
        later += [index for index, fault in enumerate(chosen) if kind_of(fault) != "capture" and
                  kind_of(fault) != "chain" and first[index][0] != "DT"]
        # The control applies as many patterns as the longest fault run
        last = {index: chosen[index]["pattern"] or len(patterns.captures) for index in later}
        last[control] = max(last.values(), default=len(patterns.captures))
        later = sorted(last, key=lambda index: -last[index])
        rows = [f"+parallel={parallel} +fault={index} +macro_check=report +last_pattern={last[index]}"
                for index in later]
        second, seconds = batch(command, out / "parallel", rows, out / "captures", arguments.jobs, arguments.seed)
        captured = dict(zip(later, second))
        applied = sum(last.values())
        print(f"captures: {len(rows)} simulations, at most {applied} patterns in all, in {seconds:.0f} s")

        serial = []
        shift_verdicts = {}
        if graded_shift:
            upto = dict(through_chains)
            upto.update({index: graded_shift for index in later
                         if index != control and kind_of(chosen[index]) != "capture"})
            upto[control] = graded_shift
            serial = sorted(upto, key=lambda index: -upto[index])
            rows = [f"+serial={loads} +fault={index} +macro_check=report +last_pattern={upto[index]}"
                    for index in serial]
            third, seconds = batch(command, out / "serial", rows, out / "shift_loads", arguments.jobs, arguments.seed)
            shift_verdicts = dict(zip(serial, third))
            captured.update({index: shift_verdicts[index] for index in through_chains})
            print(f"serial loads: {len(rows)} simulations, at most pattern {graded_shift}, in {seconds:.0f} s")
        probed = read_probe(out / "chain_test" / "result" / "rows" / str(probe[0]) / "stdout")
        for stage, order in (("captures", later), ("shift_loads", serial)):
            if probe[0] in order:
                row = read_probe(out / stage / "result" / "rows" / str(order.index(probe[0])) / "stdout")
                probed = tuple(total + value for total, value in zip(probed, row))
    except CheckError as error:
        gate_netlist.fail(str(error))

    # Verdicts by kind
    results = []
    for index, fault in enumerate(chosen):
        kind = kind_of(fault)
        chain_verdict, capture_verdict = first[index], captured.get(index, ("-", None))
        if kind == "chain":
            verdict, pattern = chain_verdict
            agree = verdict == "DT"
        elif kind == "capture":
            verdict, pattern = capture_verdict
            agree = verdict == "DT"
        else:
            runs = [chain_verdict, shift_verdicts.get(index, ("ND", None)), capture_verdict]
            found = [run for run in runs if run[0] == "DT"] or [run for run in runs if run[0] == "PD"]
            verdict, pattern = found[0] if found else capture_verdict
            agree = verdict != "DT"
        results.append({"fault": fault, "kind": kind, "chain": chain_verdict, "verdict": verdict,
                        "pattern": pattern, "agree": agree})

    lines = [f"{'line':>7}  {'kind':<10} {'instance':<48} {'pin':<7} {'sa':>2}  {'list':<4} {'first':>5}  "
             f"{'chain':<5} {'netlist':<7} {'first':>5}  agree"]
    for result in results:
        fault = result["fault"]
        lines.append(f"{fault['line']:>7}  {result['kind']:<10} {fault['instance'][:48]:<48} {fault['pin']:<7} "
                     f"{fault['stuck']:>2}  {fault['class']:<4} "
                     f"{fault['pattern'] if fault['pattern'] is not None else '-':>5}  {result['chain'][0]:<5} "
                     f"{result['verdict']:<7} {result['pattern'] if result['pattern'] is not None else '-':>5}  "
                     f"{'yes' if result['agree'] else 'NO'}")
    (out / "verdicts.txt").write_text("\n".join(lines) + "\n")

    print(f"{'kind':<12} {'faults':>6} {'agree':>6} {'DT':>5} {'PD':>5} {'ND':>5} {'marked PD':>9} {'same first':>10}")
    for kind in KINDS:
        group = [result for result in results if result["kind"] == kind]
        if not group:
            continue
        same = sum(result["verdict"] == "DT" and result["pattern"] == result["fault"]["pattern"] for result in group)
        print(f"{kind:<12} {len(group):>6} {sum(result['agree'] for result in group):>6} "
              + " ".join(f"{sum(result['verdict'] == verdict for result in group):>5}" for verdict in ("DT", "PD", "ND"))
              + f" {sum(result['fault']['possible'] for result in group):>9}"
              + (f" {same:>10}" if kind != "undetected" else f" {'':>10}"))
    early = [result for result in results if result["kind"] == "capture" and result["chain"][0] == "DT"]
    if early:
        print(f"NOTE {len(early)} capture faults also fail the chain test from the random start")

    failures = []
    for result in results:
        if not result["agree"]:
            fault = result["fault"]
            failures.append(f"line {fault['line']}: {fault['instance']} {fault['pin']} stuck-at {fault['stuck']} is "
                            f"{fault['class']} {fault['pattern'] if fault['pattern'] is not None else '-'} "
                            f"({result['kind']}) in the list, {result['verdict']} "
                            f"{result['pattern'] if result['pattern'] is not None else '-'} in the netlist simulation")
    control_verdicts = (first[control][0], captured[control][0])
    if graded_shift:
        control_verdicts += (shift_verdicts[control][0],)
    print(f"control run without a fault: chain test {control_verdicts[0]}, captures {control_verdicts[1]}"
          + (f", serial loads to pattern {graded_shift} {control_verdicts[2]}" if graded_shift else ""))
    if set(control_verdicts) != {"ND"}:
        failures.append(f"the control run differs from the good machine ({', '.join(control_verdicts)})")
    cycles, errors, opposite = probed
    print(f"branch probe: {cycles} strobes, {opposite} with the net at the opposite value, {errors} errors")
    if cycles == 0 or errors or opposite == 0:
        failures.append(f"branch probe of fault {probe[0]}: {errors} errors in {cycles} strobes, "
                        f"{opposite} with the net at the opposite value")
    for failure in failures[:20]:
        print(f"ERROR {failure}")
    print(f"verdicts in {out / 'verdicts.txt'}, whole check {time.monotonic() - start:.0f} s")
    disagree = sum(not result["agree"] for result in results)
    if failures:
        gate_netlist.fail(f"{disagree} of {len(results)} verdicts disagree, {len(failures) - disagree} other failures")
    print(f"PASS fault verdicts, {len(results)} of {len(results)} agree")


if __name__ == "__main__":
    main()
