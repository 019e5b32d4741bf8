#!/usr/bin/env python3
# ------------------------------------------------------------------
# r31_trials.py  Trial variants of the 3.1 test points
# ------------------------------------------------------------------

"""Trial variants of the release 3.1 test points."""

import argparse
import json
import re
import shutil
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ==================================================================
# Variants
# ==================================================================

OBSERVATION_FILES = {"sfft_observe.sv", "sfft_xor_tree.sv"}
OBSERVATION_KEEPS = ("a_select", "a_ren", "a_addr", "b_select", "macro_addr")


class TrialError(Exception):
    pass


def cut(pattern, text):
    result, found = re.subn(pattern, "", text, flags=re.S)
    if found != 1:
        raise TrialError(f"{found} matches of {pattern!r}, 1 expected")
    return result


def edit(path, change):
    text = path.read_text()
    result = change(text)
    if result == text:
        raise TrialError(f"the edit of {path} changed nothing")
    path.write_text(result)


def drop_wrapper_observation(text):
    text = cut(r"  // =+\n  // Observation of the macro's inputs\n.*?  \);\n\n(?=  // )", text)
    for name in OBSERVATION_KEEPS:
        text = re.sub(r"\(\* keep \*\) (logic\s+(\[[^\]]*\]\s+)?%s;)" % name, r"\1", text)
    return text


def drop_aon_observation(text):
    text = cut(r"  // test_mode forces pwr_req.*?u_observe_tree \(.*?\);\n\n", text)
    text = cut(r"  \(\* keep \*\) sg13g2_dfrbpq_1 u_observe_ff \(.*?\);\n\n", text)
    return cut(r"  logic\s+aon_parity;\n", text)


def design_files(tree):
    return [Path(name).name for name in json.loads((tree.parent / "design.json").read_text())["files"]]


def make_variants(source_30, source_31, out):
    """V0 is 3.0 with the 3.1 ID, V1 adds the macro enable gates, V2 the
    clamp test bits and V3 the observation, which makes it release 3.1."""
    rtl = {name: out / name / "rtl" for name in ("v0", "v1", "v2", "v3")}
    for folder in rtl.values():
        shutil.rmtree(folder.parent, ignore_errors=True)

    shutil.copytree(source_31 / "rtl", rtl["v3"])

    shutil.copytree(source_31 / "rtl", rtl["v2"])
    for wrapper in ("sfft_bank_ram.sv", "sfft_twiddle_ram.sv"):
        edit(rtl["v2"] / wrapper, drop_wrapper_observation)
    edit(rtl["v2"] / "sfft_aon.sv", drop_aon_observation)
    for name in OBSERVATION_FILES:
        (rtl["v2"] / name).unlink()

    # The AON strip and sequencer of release 3.0
    shutil.copytree(rtl["v2"], rtl["v1"])
    for name in ("sfft_aon.sv", "sfft_power_seq.sv", "sfft_stream_gate.sv"):
        shutil.copy(source_30 / "rtl" / name, rtl["v1"] / name)

    shutil.copytree(source_30 / "rtl", rtl["v0"])
    edit(rtl["v0"] / "sfft_ahb_regs.sv", lambda text: text.replace("32'h5F0F_3001", "32'h5F0F_3101"))

    files_30 = design_files(source_30)
    files_31 = design_files(source_31)
    lists = {"v0": files_30,
             "v1": [name for name in files_31 if name not in OBSERVATION_FILES],
             "v2": [name for name in files_31 if name not in OBSERVATION_FILES],
             "v3": files_31}
    for variant, names in lists.items():
        paths = [rtl[variant] / name for name in names]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            raise TrialError(f"{variant} misses {', '.join(missing)}")
        (out / variant / "files.txt").write_text("".join(f"{path.resolve()}\n" for path in paths))
        print(f"{variant}: {len(paths)} files")


# ==================================================================
# Cells of each change
# ==================================================================

CHANGES = [
    ("enable gates", r"\.u_(macro_hold|a_men|a_bist_men|b_men|b_bist_men)$"),
    ("clamp test bits", r"^u_aon\.(u_stream_test_gate|u_status_test_gate|u_clamp_test|u_status_clamp_test)(\.|$)"),
    ("macro observation", r"\.(u_observe\.|u_tree(_[0-9])?\.g_node\[)"),
    ("AON observation", r"^u_aon\.(u_observe_tree\.|u_observe_ff$)"),
]
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")


def count_cells(netlists):
    for netlist in netlists:
        kinds = Counter()
        changes = Counter()
        for line in open(netlist):
            match = re.match(r"^\s*((?:sg13g2|RM)_\w+)\s+\\?(\S+)\s*\(", line)
            if not match or PHYSICAL_ONLY.match(match.group(1)):
                continue
            kind, name = match.groups()
            kinds[kind] += 1
            for label, pattern in CHANGES:
                if re.search(pattern, name):
                    changes[label] += 1
        total = sum(kinds.values())
        if total == 0:
            raise TrialError(f"{netlist} holds no cell")
        extra = sum(count for kind, count in kinds.items() if re.match(r"sg13g2_(buf|tie)", kind))
        flops = sum(count for kind, count in kinds.items() if re.match(r"sg13g2_s?dfrbp", kind))
        print(f"{netlist}: instances {total}, without buffers and ties {total - extra}, flops {flops}")
        for label, _ in CHANGES:
            print(f"  {label:20s} {changes[label]:5d}")


# ==================================================================
# Coverage of the targeted units
# ==================================================================

GROUPS = [
    ("banks", lambda unit: unit == "u_sw.g_bank"),
    ("tables", lambda unit: unit == "u_sw.g_twiddle"),
    ("clamps", lambda unit: unit.startswith("u_aon.u_clamp_") and unit != "u_aon.u_clamp_test"),
    ("AON", lambda unit: re.match(r"u_aon(\.|$)", unit)
        and not re.match(r"u_aon\.(u_clamp_(?!test$)|g_spare$|g_dsp_spare$)", unit)),
    ("block", lambda unit: True),
]
NOT_COUNTED = ("TI", "UU", "BL")


def coverage(counts):
    total = sum(counts.values())
    base = total - sum(counts[name] for name in NOT_COUNTED)
    if base == 0:
        return total, float("nan")
    return total, 100.0 * counts["DT"] / base


def read_faults(folder):
    groups = defaultdict(Counter)
    causes = defaultdict(Counter)
    for line in open(folder / "faults.txt"):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 8:
            raise TrialError(f"{folder / 'faults.txt'}: line of {len(fields)} fields")
        kind, unit, cause = fields[3], fields[5], fields[6]
        for label, member in GROUPS:
            if member(unit):
                groups[label][kind] += 1
                if kind in ("AU", "UD"):
                    causes[label][cause] += 1
    if not groups["block"]:
        raise TrialError(f"{folder / 'faults.txt'} holds no fault")
    return groups, causes


def report_units(items):
    runs = []
    for item in items:
        name, folder = item.split("=", 1)
        groups, causes = read_faults(Path(folder))
        summary = json.loads((Path(folder) / "run.json").read_text())
        runs.append((name, groups, causes, summary))

    for name, groups, causes, summary in runs:
        print(f"{name}: {summary['netlist']}, sha256 {summary['netlist_sha256'][:16]}, "
              f"{summary['patterns']} patterns, {summary['seconds']['total']:.0f} s")
        print(f"  {'unit':7s} {'faults':>7s} {'DT':>7s} {'AU':>6s} {'UD':>5s} {'TI':>5s} {'UU':>5s} {'BL':>4s} "
              f"{'test %':>7s}  untestable and undetected by cause")
        for label, _ in GROUPS:
            counts = groups[label]
            total, test = coverage(counts)
            by_cause = ", ".join(f"{cause} {count}" for cause, count in causes[label].most_common())
            print(f"  {label:7s} {total:7d} {counts['DT']:7d} {counts['AU']:6d} {counts['UD']:5d} {counts['TI']:5d} "
                  f"{counts['UU']:5d} {counts['BL']:4d} {test:7.2f}  {by_cause}")
        fault_coverage = 100.0 * groups["block"]["DT"] / sum(groups["block"].values())
        print(f"  fault coverage {fault_coverage:.2f} %")

    # Gain of each run over the one before it and over the first
    for index in range(1, len(runs)):
        parts = []
        for label, _ in GROUPS:
            now = coverage(runs[index][1][label])[1]
            before = coverage(runs[index - 1][1][label])[1]
            first = coverage(runs[0][1][label])[1]
            parts.append(f"{label} {now - before:+.2f}/{now - first:+.2f}")
        print(f"gain of {runs[index][0]} (points, over {runs[index - 1][0]}/over {runs[0][0]}): " + ", ".join(parts))


# ==================================================================
# Command line
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    variants = commands.add_parser("variants", help="source trees and file lists of V0 to V3")
    variants.add_argument("source_30", type=Path, help="src folder written by r30-src")
    variants.add_argument("source_31", type=Path, help="src folder written by r31-src")
    variants.add_argument("out", type=Path)
    cells = commands.add_parser("cells", help="instance counts and cells of each change")
    cells.add_argument("netlists", nargs="+")
    units = commands.add_parser("units", help="coverage of the targeted units")
    units.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a folder with faults.txt and run.json")
    args = parser.parse_args()

    try:
        if args.command == "variants":
            make_variants(args.source_30, args.source_31, args.out)
        elif args.command == "cells":
            count_cells(args.netlists)
        else:
            report_units(args.runs)
    except (TrialError, OSError) as error:
        print(f"r31_trials: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
