#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cmult_unit_proof.py  Proof of a re_sin unit-branch mutant
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser(description="Prove that inverting one bit of re_sin in the unit branch "
                                             "of sfft_cmult changes neither output.")
parser.add_argument("rtl", type=pathlib.Path, help="RTL folder holding sfft_pkg.sv and sfft_cmult.sv")
parser.add_argument("--bit", type=int, default=2, help="bit of re_sin to invert (default 2)")
parser.add_argument("--yosys", default="yosys")
args = parser.parse_args()

# Mutated copy
source = (args.rtl / "sfft_cmult.sv").read_text()
unit_load = re.compile(r"^(\s*)re_sin <= '0;$", re.MULTILINE)
if len(unit_load.findall(source)) != 1:
    sys.exit("cmult_unit_proof: the unit branch load of re_sin is not found exactly once")
mutated = unit_load.sub(lambda found: f"{found.group(1)}re_sin <= FULL_W'(1) << {args.bit};", source)
mutated = mutated.replace("module sfft_cmult", "module sfft_cmult_mutated", 1)

with tempfile.TemporaryDirectory() as folder:
    work = pathlib.Path(folder)
    (work / "mutated.sv").write_text(mutated)

    # Miter of both copies, proved by induction
    # Every register is loaded from the inputs alone, so two steps of
    # induction cover every reachable state.
    script = f"""
read_slang {args.rtl / 'sfft_pkg.sv'} {args.rtl / 'sfft_cmult.sv'} {work / 'mutated.sv'} --top sfft_cmult --top sfft_cmult_mutated
proc
miter -equiv -flatten -make_assert sfft_cmult sfft_cmult_mutated miter
hierarchy -top miter
opt -fast
sat -verify -tempinduct -prove-asserts -seq 1 -maxsteps 4 -set-init-zero miter
"""
    (work / "proof.ys").write_text(script)
    result = subprocess.run([args.yosys, "-q", "-l", str(work / "proof.log"), "-s", str(work / "proof.ys")],
                            capture_output=True, text=True)
    log = (work / "proof.log").read_text() if (work / "proof.log").exists() else ""

proved = result.returncode == 0 and "Induction step proven: SUCCESS!" in log
refuted = "proof did fail" in log
for line in log.splitlines():
    if "Induction step" in line or "proof did fail" in line:
        print(line.strip())
if proved:
    print(f"PASS re_sin bit {args.bit} in the unit branch changes no output of sfft_cmult")
elif refuted:
    print(f"FAIL re_sin bit {args.bit} in the unit branch changes an output of sfft_cmult")
    sys.exit(1)
else:
    print(result.stderr.strip()[-2000:])
    print(f"ERROR the proof for re_sin bit {args.bit} ended without an answer")
    sys.exit(2)
