#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py  Traces and shifts every scan chain of a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16

# Cells a chain may pass between two scan flops, with the pin it leaves by
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate|and2|dllrq|dlhq)")
WITHOUT_CLAMPS = re.compile(r"^sg13g2_(buf|inv|dlygate|dllrq|dlhq)")
INVERTING = re.compile(r"^sg13g2_inv")


def next_stops(netlist, drivers, loads, start, inverted, passing=PASSING):
    """Scan inputs and scan_out ports reached from a net through buffers,
    inverters, clamp gates and lockup latches."""
    stops = []
    pending = [(start, inverted)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.scan_out_bits:
            stops.append(("port", net, parity))
        for instance, pin in loads.get(net, []):
            cell, pins = netlist.instances[instance]
            if pin == "SCD":
                stops.append(("flop", instance, parity))
            elif passing.match(cell) and pin in ("A", "B", "D"):
                for out_pin, out_net in pins.items():
                    if drivers.get(out_net) == (instance, out_pin):
                        pending.append((out_net, parity ^ bool(INVERTING.match(cell))))
    return stops


def trace_chain(netlist, drivers, loads, index):
    net = f"scan_in[{index}]"
    parity = False
    flops = []
    on_chain = set()
    while True:
        # A flop that also drives clamp enables (the stream stop's) would
        # reach every clamped scan_out through them, so clamps are crossed
        # only where buffers and inverters alone reach no scan input.
        stops = next_stops(netlist, drivers, loads, net, parity, WITHOUT_CLAMPS)
        if len(stops) != 1:
            stops = next_stops(netlist, drivers, loads, net, parity)
        if len(stops) != 1:
            where = f"after {flops[-1].strip()}" if flops else f"from scan_in[{index}]"
            names = ", ".join(stop[1].strip() for stop in stops) or "nothing"
            raise gate_netlist.NetlistError(f"chain {index} {where} reaches {names}")
        kind, name, parity = stops[0]
        if kind == "port":
            return name, flops, parity
        if name in on_chain:
            raise gate_netlist.NetlistError(f"chain {index} loops at {name.strip()}")
        on_chain.add(name)
        flops.append(name)
        cell, pins = netlist.instances[name]
        net = pins.get("Q")
        if net is None:
            raise gate_netlist.NetlistError(f"scan flop {name.strip()} ({cell}) has no Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--bench", default=str(ROOT / "tests/gate/scan_shift_tb.sv"),
                        help="bench, a copy with another top module for a derivative")
    parser.add_argument("--out", default="build/checks/scan_shift")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Trace
    try:
        netlist = gate_netlist.Netlist(arguments.netlist)
        netlist.scan_out_bits = set(f"scan_out[{bit}]" for bit in range(CHAINS))
        drivers, loads = netlist.connectivity(gate_netlist.lef_directions(arguments.lef))
        plusargs = []
        traced = set()
        print(f"{'chain':>5}  {'scan_out':>8}  {'flops':>6}  {'inverted':>8}")
        for index in range(CHAINS):
            end, flops, parity = trace_chain(netlist, drivers, loads, index)
            if end != f"scan_out[{index}]":
                raise gate_netlist.NetlistError(f"chain {index} ends at {end}")
            if not flops:
                raise gate_netlist.NetlistError(f"chain {index} holds no scan flop")
            traced.update(flops)
            print(f"{index:>5}  {end[9:-1]:>8}  {len(flops):>6}  {'yes' if parity else 'no':>8}")
            plusargs += [f"+chain_length_{index}={len(flops)}", f"+chain_invert_{index}={int(parity)}"]
    except gate_netlist.NetlistError as error:
        gate_netlist.fail(str(error))

    scan_flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins]
    stray = [name.strip() for name in scan_flops if name not in traced]
    if stray:
        gate_netlist.fail(f"{len(stray)} scan flops are on no chain, {', '.join(stray[:5])}")
    print(f"{len(traced)} scan flops on {CHAINS} chains")

    # Shift
    file_list = out / "files.f"
    sources = arguments.models + [arguments.netlist, arguments.bench]
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    passed, log = gate_netlist.run_simulation(arguments.simulate.split(), file_list, "scan_shift_tb", 1,
                                             out / "simulation.log", "SCAN SHIFT PASS", plusargs)
    for line in log.splitlines():
        if line.startswith(("chain", "ERROR", "SCAN SHIFT")):
            print(line)
    if not passed:
        gate_netlist.fail(f"scan shift, see {out / 'simulation.log'}")
    print("PASS scan shift")


if __name__ == "__main__":
    main()
