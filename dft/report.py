#!/usr/bin/env python3
# ------------------------------------------------------------------
# report.py  Stuck-at coverage report and fault list comparison
# ------------------------------------------------------------------
"""Usage: report.py summary --faults FAULTS.txt --run RUN.json --model MODEL.json
                         --patterns PATTERNS.json [--out REPORT.txt]
       report.py compare --faults FAULTS.txt --expect EXPECTED.txt

compare exits 1 when a fault of the expected list has another class, or
is missing from the fault list."""

import argparse
import json
import sys
from collections import Counter, defaultdict

CLASSES = ["DT", "AU", "UD", "TI", "UU", "BL"]
CAUSES = ["macro_input", "macro_output", "test_mode", "scan_en", "reset", "clock_gate", "aborted", "other"]
PERIOD_NS = 40

# Tester cycles after each load: one capture cycle, or the reset held
# low for two cycles and high for one
EVENT_CYCLES = {"dsp_clk": 1, "hclk": 1, "dsp_rst_n": 3, "hresetn": 3}


def read_faults(path):
    faults = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            instance, pin, stuck, klass, pattern, unit, cause, possibly = line.split()
            faults.append(dict(instance=instance, pin=pin, stuck=int(stuck), klass=klass,
                               pattern=None if pattern == "-" else int(pattern), unit=unit,
                               cause=cause, possibly=possibly == "1"))
    return faults


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def coverage(counts):
    base = sum(counts.values()) - counts["TI"] - counts["UU"] - counts["BL"]
    return percent(counts["DT"], base)


def table(headers, rows, align=None):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) if rows else len(str(h))
              for i, h in enumerate(headers)]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("-" * w for w in widths)
    lines = ["  ".join(f"{str(h):{a}{w}}" for h, a, w in zip(headers, align, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{str(v):{a}{w}}" for v, a, w in zip(row, align, widths)))
    return lines


def summary(args):
    faults = read_faults(args.faults)
    with open(args.run) as handle:
        run = json.load(handle)
    with open(args.model) as handle:
        model = json.load(handle)
    with open(args.patterns) as handle:
        patterns = json.load(handle)

    counts = Counter(f["klass"] for f in faults)
    for klass in CLASSES:
        counts.setdefault(klass, 0)
    total = len(faults)
    if total != run["faults"] or counts["DT"] != run["classes"]["DT"]:
        raise SystemExit(f"report: FAIL fault list ({total} faults, {counts['DT']} DT) does not match "
                         f"the run summary ({run['faults']}, {run['classes']['DT']})")
    possibly = sum(1 for f in faults if f["klass"] == "UD" and f["possibly"])
    chain_test = sum(1 for f in faults if f["klass"] == "DT" and f["pattern"] == 0)

    # Patterns, masked bits and tester time
    events = Counter(p["event"] for p in patterns["patterns"])
    masked = sum(u.count("X") for p in patterns["patterns"] for u in p["unload"])
    masked_outputs = sum(p["outputs"].count("X") for p in patterns["patterns"] if p["event"] in ("dsp_clk", "hclk"))
    ideal = run["scan"] == "ideal"
    count = len(patterns["patterns"])
    lines = []
    out = lines.append
    out(f"Stuck-at coverage of {run['netlist']}")
    out(f"netlist sha256 {run['netlist_sha256']}")
    if ideal:
        out("")
        out("TRIAL FIGURE: ideal scan, every flop loaded and unloaded directly, no chain test. "
            "The coverage of the final netlist with its chains is the one that counts.")
    out("")

    # Classes
    out("1. Fault classes")
    out("")
    out(f"Faults are single stuck-at 0 and 1 at every pin of every logic cell. "
        f"The netlist has {model['instances']} instances, {model['flops']} flops, "
        f"{model['clock_gates']} clock gates and {model['cells_by_kind'].get('macro', 0)} macros.")
    out("")
    collapsed = run["collapsed_classes"]
    rows = [[k, counts[k], f"{percent(counts[k], total):.2f}", collapsed.get(k, 0)] for k in CLASSES]
    shift = sum(1 for f in faults if f["klass"] == "DT" and f["cause"] == "shift")
    grading = run.get("shift_grade")
    if grading is not None:
        rows.insert(1, ["DT by shift", shift, f"{percent(shift, total):.2f}", grading["detected"]])
    rows.append(["all", total, "100.00", run["collapsed"]])
    for row in table(["class", "faults", "share %", "collapsed"], rows):
        out(row)
    out("")
    out(f"test coverage   {coverage(counts):6.2f} %   DT / (all - TI - UU - BL)")
    out(f"fault coverage  {percent(counts['DT'], total):6.2f} %   DT / all")
    out(f"possibly detected through an unknown value: {possibly} faults, counted as UD")
    out(f"detected by the chain test alone: {chain_test} faults")
    if grading is not None:
        out(f"The row DT by shift is part of DT. The serial grading of the chain test from an all-X start and "
            f"of the loads and unloads of the first {grading['patterns']} patterns detected these faults, of "
            f"{grading['graded']} collapsed faults graded, and turned {grading['untestable_to_undetected']} "
            f"untestable faults that change a shift cycle into undetected ones.")
    else:
        out("No serial shift grading was run.")
    out(f"faults classed blocked by ties that the patterns detect: {run['blocked_but_detected']}")
    out("")

    # Patterns
    out("2. Patterns")
    out("")
    rows = [[e, events.get(e, 0)] for e in ("dsp_clk", "hclk", "dsp_rst_n", "hresetn")]
    rows.append(["all", count])
    for row in table(["event", "patterns"], rows):
        out(row)
    out("")
    out(f"The chain test comes first and is not counted. Random patterns kept: {run['random_patterns']} "
        f"of {run['random_simulated']} simulated, deterministic patterns: {run['deterministic_patterns']}, "
        f"reset patterns: {run['reset_patterns']}, {run['patterns_before_compaction']} before "
        f"reverse-order compaction.")
    if ideal:
        out("No chains and no tester time in the ideal scan mode.")
    else:
        longest = max(len(c["flops"]) for c in patterns["chains"])
        chain_test = patterns["chain_test_cycles"]
        events_cycles = sum(EVENT_CYCLES[p["event"]] for p in patterns["patterns"])
        cycles = chain_test + (count + 1) * longest + events_cycles
        out(f"Tester time at 25 MHz: {cycles} cycles, {cycles * PERIOD_NS / 1e6:.2f} ms, counted as "
            f"{chain_test} chain test cycles, {count + 1} loads or unloads of {longest} cycles, one cycle per "
            f"capture and three per reset pattern.")
    out(f"Masked bits: {masked} unload bits and {masked_outputs} output strobes (primary outputs and "
        f"scan_out) of capture patterns are X.")
    out("")
    if not ideal:
        rows = [[c["index"], c["length"], c["clock"], c["inversions"]] for c in model["chains"]]
        for row in table(["chain", "flops", "clock", "inversions"], rows):
            out(row)
        out("")
    breach = model["reset_not_constant_in_shift"]
    out(f"Flops whose reset pin is not 1 in shift with both reset ports at 1: {len(breach)}")
    for name in breach[:20]:
        out(f"  {name}")
    out(f"Flops whose reset pin the reset ports alone do not set with test_mode at 1: "
        f"{len(model['reset_not_set_by_ports'])}. Flops off the chains: "
        f"{'not applicable' if ideal else model['flops_off_chains']}. "
        f"Flops clocked through an odd number of inverters: {model['inverted_clock_flops']}.")
    out("")

    # Coverage by unit
    out("3. Coverage by unit")
    out("")
    by_unit = defaultdict(Counter)
    for f in faults:
        by_unit[f["unit"]][f["klass"]] += 1
    rows = []
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        c = by_unit[unit]
        for klass in CLASSES:
            c.setdefault(klass, 0)
        rows.append([unit, sum(c.values())] + [c[k] for k in CLASSES] + [f"{coverage(c):.2f}"])
    for row in table(["unit", "faults"] + CLASSES + ["test %"], rows):
        out(row)
    out("")

    # Causes
    out("4. Untestable and undetected faults by unit and cause")
    out("")
    by_cause = defaultdict(Counter)
    for f in faults:
        if f["klass"] in ("AU", "UD"):
            by_cause[f["unit"]][f["cause"]] += 1
    used = [c for c in CAUSES if any(by_cause[u][c] for u in by_cause)]
    rows = []
    for unit in sorted(by_cause, key=lambda u: -sum(by_cause[u].values())):
        c = by_cause[unit]
        rows.append([unit, sum(c.values())] + [c[k] for k in used])
    totals = Counter()
    for c in by_cause.values():
        totals.update(c)
    rows.append(["all", sum(totals.values())] + [totals[k] for k in used])
    for row in table(["unit", "AU+UD"] + used, rows):
        out(row)
    out("")
    au_ud = Counter((f["klass"], f["cause"]) for f in faults if f["klass"] in ("AU", "UD"))
    rows = [[cause, au_ud[("AU", cause)], au_ud[("UD", cause)]] for cause in used]
    for row in table(["cause", "AU", "UD"], rows):
        out(row)
    out("")
    check = run["other_with_every_flop_capturing"]
    out(f"Of the collapsed untestable faults that no structural rule explains, {check['testable']} become "
        f"testable when every flop captures and are counted as clock_gate. {check['untestable']} stay "
        f"untestable then, which places them in logic that no input combination sensitizes, and "
        f"{check['undecided']} are undecided at the conflict limit. Both stay under cause other.")
    out("")

    # Run
    out("5. Run")
    out("")
    seconds = run["seconds"]
    rows = [["model build", f"{model['seconds']:.1f}"]]
    for key in ("model_read", "static_analysis", "chain_test", "reset_patterns", "random", "deterministic",
                "compaction", "shift_grade", "causes", "total"):
        rows.append([key.replace("_", " "), f"{seconds.get(key, 0):.1f}"])
    for row in table(["phase", "seconds"], rows):
        out(row)
    podem = run["podem"]
    out("")
    sat = run["sat"]
    out(f"Threads: {run['threads']}, seed: {run['seed']}. PODEM found {podem['found']} tests and proved "
        f"{podem['untestable']} faults untestable at a limit of {podem['backtrack_limit']} backtracks (ten "
        f"times that on the second try). The satisfiability check of the faults that PODEM aborted found "
        f"{sat['found']} tests and proved {sat['untestable']} faults untestable at a limit of "
        f"{sat['conflict_limit']} conflicts, and {podem['aborted']} faults stay aborted. "
        f"{podem['not_confirmed']} tests were not confirmed by fault simulation. Counts are of collapsed faults.")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


def compare(args):
    faults = {(f["instance"], f["pin"], f["stuck"]): f for f in read_faults(args.faults)}
    failures = 0
    checked = 0
    with open(args.expect) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 4:
                print(f"FAIL {args.expect}:{number}: expected 'instance pin stuck class'")
                failures += 1
                continue
            instance, pin, stuck, klass = fields[:4]
            pattern = fields[4] if len(fields) > 4 else None
            found = faults.get((instance, pin, int(stuck)))
            checked += 1
            if found is None:
                print(f"FAIL {instance} {pin} stuck-at {stuck}: not in the fault list")
                failures += 1
            elif found["klass"] != klass:
                print(f"FAIL {instance} {pin} stuck-at {stuck}: expected {klass}, simulated {found['klass']}")
                failures += 1
            elif pattern == "shift" and (found["cause"] != "shift" or not found["pattern"]):
                print(f"FAIL {instance} {pin} stuck-at {stuck}: expected first detection in the serial load "
                      f"or unload of a pattern, simulated pattern {found['pattern']}, cause {found['cause']}")
                failures += 1
            elif pattern == "capture" and not found["pattern"]:
                print(f"FAIL {instance} {pin} stuck-at {stuck}: expected first detection by a capture pattern, "
                      f"simulated {found['pattern']}")
                failures += 1
            elif pattern not in (None, "capture", "shift") and found["pattern"] != int(pattern):
                print(f"FAIL {instance} {pin} stuck-at {stuck}: expected first detection by pattern {pattern}, "
                      f"simulated {found['pattern']}")
                failures += 1
    if checked == 0:
        print(f"FAIL {args.expect}: no expected faults")
        return 1
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("summary")
    one.add_argument("--faults", required=True)
    one.add_argument("--run", required=True)
    one.add_argument("--model", required=True)
    one.add_argument("--patterns", required=True)
    one.add_argument("--out")
    two = sub.add_parser("compare")
    two.add_argument("--faults", required=True)
    two.add_argument("--expect", required=True)
    args = parser.parse_args()
    return summary(args) if args.command == "summary" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
