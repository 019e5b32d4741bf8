#!/usr/bin/env python3
# ------------------------------------------------------------------
# r30_trial_sim.py  Netlist simulation of a metal trial
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "r30/trials/trial_tb.sv"
SCOPE = "trial_tb.dut"
ROOT_GATE = "u_aon.u_root_gate.u_cell"
MAX_GATES = 4


def reference(instance, pin):
    return f"{SCOPE}.\\{instance} .{pin}"


def write_probe(path, spare, gates):
    constant_low = "1'b0"
    lines = ["// Written by scripts/r30_trial_sim.py for one trial netlist; not edited by hand.",
             "",
             "module trial_probe;",
             "",
             f"  int gates = {len(gates)};",
             "",
             f"  wire spare = {reference(spare, 'Q') if spare else constant_low};",
             f"  wire root_clock = {reference(ROOT_GATE, 'GCLK')};"]
    bits = [reference(gate, "GCLK") for gate in reversed(gates)]
    bits = ["1'b0"] * (MAX_GATES - len(gates)) + bits
    lines += [f"  wire [{MAX_GATES - 1}:0] gated = {{{', '.join(bits)}}};", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--id", required=True, help="expected ID value, in hex")
    parser.add_argument("--power", action="store_true", help="run the power cycle after the ID read")
    parser.add_argument("--spare", help="spare flop instance that the trial puts into the root gate's enable")
    parser.add_argument("--gate", action="append", default=[], help="clock gate cell switched on by the trial")
    parser.add_argument("--top", default="sorata_fft", help="top module of the netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.power and not (arguments.spare and arguments.gate):
        gate_netlist.fail("the power cycle needs --spare and at least one --gate")
    if len(arguments.gate) > MAX_GATES:
        gate_netlist.fail(f"at most {MAX_GATES} gates are watched")

    # Every probed cell must be in the netlist
    text = Path(arguments.netlist).read_text()
    for instance in [ROOT_GATE] + ([arguments.spare] if arguments.spare else []) + arguments.gate:
        if f"\\{instance} " not in text:
            gate_netlist.fail(f"{instance} is not in {arguments.netlist}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_probe(out / "trial_probe.sv", arguments.spare, arguments.gate)

    # A derivative's top takes the place of the full part's in a copy of the bench
    bench = BENCH
    if arguments.top != "sorata_fft":
        text = BENCH.read_text()
        if text.count("  sorata_fft dut (") != 1:
            gate_netlist.fail(f"{BENCH} does not instantiate sorata_fft as dut on one line")
        bench = out / "trial_tb.sv"
        bench.write_text(text.replace("  sorata_fft dut (", f"  {arguments.top} dut ("))

    sources = arguments.models + [arguments.netlist, ROOT / "tests/gate/gate_ahb_master.sv",
                                  out / "trial_probe.sv", bench]
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")

    plusargs = [f"+id={int(arguments.id, 16):08x}"] + (["+power"] if arguments.power else [])
    passed, log = gate_netlist.run_simulation(arguments.simulate.split(), file_list, "trial_tb", 1,
                                             out / "simulation.log", "TRIAL PASS", plusargs)
    for line in log.splitlines():
        if line.startswith(("ERROR", "ID reads", "SW_READY", "LOADED", "switched gate", "OFF at", "TRIAL")):
            print(line)
    if not passed:
        gate_netlist.fail(f"trial simulation, see {out / 'simulation.log'}")
    print("PASS trial simulation")


if __name__ == "__main__":
    main()
