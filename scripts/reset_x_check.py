#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_x_check.py  Control outputs of a netlist known after reset
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Outputs that the bench watches, and the data buses that it leaves out
CONTROLS = {"rx_samp_ready", "rx_tone_valid", "tx_tone_ready", "tx_samp_valid", "hreadyout", "hresp",
            "pwr_req", "hrdata"}
DATA = {"rx_tone_data", "tx_samp_data", "scan_out"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", default=str(ROOT / "tests/gate/reset_x_tb.sv"),
                        help="bench, a copy with another top module for a derivative")
    parser.add_argument("--out", default="build/checks/reset_x")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # A new output port must be sorted into one of the two sets
    try:
        netlist = gate_netlist.Netlist(arguments.netlist)
    except gate_netlist.NetlistError as error:
        gate_netlist.fail(str(error))
    outputs = {name for name, direction in netlist.ports.items() if direction == "output"}
    if outputs != CONTROLS | DATA:
        unknown = sorted(outputs - CONTROLS - DATA) + sorted((CONTROLS | DATA) - outputs)
        gate_netlist.fail(f"output ports differ from the watched list: {', '.join(unknown)}")
    print(f"watched: {', '.join(sorted(CONTROLS))} (hrdata in read data phases)")

    sources = arguments.models + [arguments.netlist, ROOT / "tests/gate/gate_ahb_master.sv",
                                  arguments.bench]
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    passed, log = gate_netlist.run_simulation(arguments.simulate.split(), file_list, "reset_x_tb",
                                             arguments.seed, out / "simulation.log", "RESET X PASS")
    for line in log.splitlines():
        if line.startswith(("ERROR", "RESET X")) or line.endswith("checks"):
            print(line)
    if not passed:
        gate_netlist.fail(f"reset X check, see {out / 'simulation.log'}")
    print("PASS reset X check")


if __name__ == "__main__":
    main()
