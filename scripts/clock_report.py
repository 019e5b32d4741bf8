#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_report.py  Clock skew, SRAM clock advance and tree slew
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = Path(__file__).resolve().parent / "clock_report.tcl"

# Least advance of an SRAM clock pin over the registers beside it, in ns
ADVANCE_NS = {"slow": 0.7, "fast": 0.3}

# Largest share of nets that may lack parasitics in the timer
UNANNOTATED_SHARE = 0.05


def run_session(arguments, corner, mode, out):
    environment = dict(os.environ)
    environment["CLOCK_DEF"] = str(Path(arguments.layout).resolve())
    environment["CLOCK_LEFS"] = " ".join(str(Path(lef).resolve()) for lef in arguments.lef)
    environment["CLOCK_LIBS"] = " ".join(str(Path(lib).resolve()) for lib in getattr(arguments, f"{corner}_lib"))
    environment["CLOCK_SDC"] = str(arguments.sdc[mode])
    environment["CLOCK_SPEF"] = getattr(arguments, f"{corner}_spef") or ""
    environment["CLOCK_RULES"] = arguments.rules or ""
    environment["CLOCK_RC"] = arguments.rc or ""
    environment["CLOCK_SPEF_OUT"] = str(out / f"{corner}_{mode}.spef")
    log_path = out / f"{corner}_{mode}.log"
    with open(log_path, "w") as log:
        subprocess.run(arguments.sta.split() + [str(SESSION)], stdout=log, stderr=subprocess.STDOUT,
                       cwd=ROOT, env=environment)
    Path(environment["CLOCK_SPEF_OUT"]).unlink(missing_ok=True)
    return log_path.read_text(errors="replace"), log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF of the routed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--fast-lib", action="append", required=True)
    parser.add_argument("--slow-spef", help="parasitics of the slow corner")
    parser.add_argument("--fast-spef", help="parasitics of the fast corner")
    parser.add_argument("--rules", help="extraction rules, where no SPEF is given")
    parser.add_argument("--rc", help="layer RC script, for a placed design only")
    parser.add_argument("--modes", nargs="+", default=["func", "swoff", "shift"],
                        help="mode names, or NAME=SDC for a file outside constraints/")
    parser.add_argument("--sta", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--out", default="build/checks/clock_report")
    arguments = parser.parse_args()
    arguments.sdc = {}
    for entry in arguments.modes:
        name, _, path = entry.partition("=")
        arguments.sdc[name] = Path(path).resolve() if path else ROOT / "constraints" / f"{name}.sdc"
    arguments.modes = list(arguments.sdc)

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    misses = []
    clock_rows = []
    advance_rows = []
    estimated = False
    utilization = None

    for corner in ("slow", "fast"):
        for mode in arguments.modes:
            text, log_path = run_session(arguments, corner, mode, out)
            if "CLOCK_REPORT_END" not in text:
                misses.append(f"{corner}/{mode}: session did not finish, see {log_path}")
                continue
            estimated |= "PARASITICS estimated" in text
            match = re.search(r"^ANNOTATION unannotated (\d+) nets (\d+)", text, re.MULTILINE)
            if not match:
                misses.append(f"{corner}/{mode}: no parasitic annotation figure, see {log_path}")
                continue
            # Nets without wires (ties, abutted pins) stay well under this share
            unannotated, nets = int(match.group(1)), int(match.group(2))
            if unannotated > UNANNOTATED_SHARE * nets:
                misses.append(f"{corner}/{mode}: the timer sees no parasitics on {unannotated} of {nets} nets")
                continue
            match = re.search(r"^UTILIZATION (\S+)", text, re.MULTILINE)
            utilization = float(match.group(1))

            for line in text.splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "CLOCK":
                    if words[3] == "0":
                        misses.append(f"{corner}/{mode}: clock {words[1]} reaches no register")
                        continue
                    row = dict(zip(words[2::2], words[3::2]))
                    clock_rows.append([corner, mode, words[1], row])
                elif words[0] == "SLEW":
                    for entry in clock_rows:
                        if entry[:3] == [corner, mode, words[1]]:
                            entry[3].update(slew=words[5], slew_pin=words[7], limit=words[9], over=words[11])
                    if words[9] != "none" and int(words[11]) > 0:
                        misses.append(f"{corner}/{mode}: {words[11]} pins of {words[1]} over {words[9]} ns slew")
                elif words[0] == "SLEW_OVER":
                    print(f"  {corner}/{mode} slew {words[3]} ns at {words[2]}")
                elif words[0] == "ADVANCE":
                    if words[3] == "0":
                        misses.append(f"{corner}/{mode}: no register found beside {words[1]}")
                        continue
                    row = dict(zip(words[2::2], words[3::2]))
                    advance_rows.append((corner, mode, words[1], row))
                    if float(row["advance"]) < ADVANCE_NS[corner]:
                        misses.append(f"{corner}/{mode}: {words[1]} advance {float(row['advance']):.3f} ns"
                                      f" under {ADVANCE_NS[corner]} ns")

    # Tables
    if utilization is not None:
        print(f"utilization {utilization:.2f}%")
    if estimated:
        print("parasitics estimated from placement: figures are estimates")
    print()
    print(f"{'corner':<6} {'mode':<6} {'clock':<8} {'registers':>9} {'min ns':>8} {'mean ns':>8} {'max ns':>8}"
          f" {'skew ns':>8} {'slew ns':>8} {'limit':>6} {'over':>5}")
    for corner, mode, clock, row in clock_rows:
        print(f"{corner:<6} {mode:<6} {clock:<8} {row['registers']:>9} {float(row['min']):>8.3f}"
              f" {float(row['mean']):>8.3f} {float(row['max']):>8.3f} {float(row['skew']):>8.3f}"
              f" {float(row.get('slew', 'nan')):>8.3f} {row.get('limit', '-'):>6} {row.get('over', '-'):>5}")
    print()
    print(f"SRAM clock advance in mode {arguments.modes[0]}; every mode is held to the least")
    print(f"{'corner':<6} {'mode':<6} {'macro':<40} {'registers':>9} {'mean ns':>8} {'clock ns':>8}"
          f" {'advance':>8} {'least':>6}")
    for corner, mode, macro, row in advance_rows:
        if mode != arguments.modes[0]:
            continue
        print(f"{corner:<6} {mode:<6} {macro:<40} {row['registers']:>9} {float(row['mean']):>8.3f}"
              f" {float(row['macro']):>8.3f} {float(row['advance']):>8.3f} {ADVANCE_NS[corner]:>6}")
    print()
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL clock report, {len(misses)} misses")
        return 1
    print("PASS clock report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
