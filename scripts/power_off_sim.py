#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_off_sim.py  SW power-off simulation from layout supplies
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SWITCHED = "VDD_SW"
ALWAYS_ON = "VDD_AON"
SCOPE = "power_off_tb.dut"


def supply_of(name, cell, supplies, directions):
    """VDD_SW or VDD_AON for one instance, from every one of its power pins."""
    pins = [pin for pin, kind in directions[cell].items() if kind == "POWER"]
    if not pins:
        return None
    connected = supplies.get(gate_netlist.unescape(name.strip()), {})
    nets = set()
    for pin in pins:
        if pin not in connected:
            raise gate_netlist.NetlistError(f"{name.strip()} ({cell}) has no supply on {pin}")
        nets.add(connected[pin])
    if len(nets) != 1 or not nets <= {SWITCHED, ALWAYS_ON}:
        raise gate_netlist.NetlistError(f"{name.strip()} ({cell}) is supplied from {', '.join(sorted(nets))}")
    return nets.pop()


def write_map(path, forced, registers):
    lines = ["// Written by scripts/power_off_sim.py from the netlist and the layout's",
             "// supply connections; not edited by hand.",
             "",
             "module power_off_map;",
             "",
             "  task automatic force_switched();"]
    lines += [f"    force {SCOPE}.{net} = 1'bx;" for net in forced]
    lines += ["  endtask", "", "  task automatic release_switched();"]
    lines += [f"    release {SCOPE}.{net};" for net in forced]
    lines += ["  endtask",
              "",
              "  function automatic int unknown_registers();",
              "    int count;",
              "    count = 0;"]
    for instance, pin in registers:
        reference = f"{SCOPE}.{instance}.{pin}"
        label = instance.strip().replace("\\", "\\\\").replace('"', '\\"')
        lines += [f"    if ($isunknown({reference})) begin",
                  "      count++;",
                  f"      if (count <= 5) $display(\"  AON register {label} {pin} unknown\");",
                  "    end"]
    lines += ["    return count;", "  endfunction", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", required=True, help="DEF with the supply connections")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command that runs a file list")
    parser.add_argument("--cases", default=str(ROOT / "tests/cases"))
    parser.add_argument("--id", required=True, help="ID register value of the RTL, in hex")
    parser.add_argument("--bench", default=str(ROOT / "tests/gate/power_off_tb.sv"),
                        help="bench, a copy with another top module for a derivative")
    parser.add_argument("--out", default="build/checks/power_off")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Supplies of each instance
    try:
        netlist = gate_netlist.Netlist(arguments.netlist)
        directions = gate_netlist.lef_directions(arguments.lef)
        drivers, loads = netlist.connectivity(directions)
        supplies = gate_netlist.def_supplies(arguments.layout, directions)
        domain = {}
        for name, (cell, pins) in netlist.instances.items():
            supply = supply_of(name, cell, supplies, directions)
            if supply is None:
                raise gate_netlist.NetlistError(f"{name.strip()} ({cell}) has no power pin in LEF")
            domain[name] = supply
    except gate_netlist.NetlistError as error:
        gate_netlist.fail(str(error))

    # Nets to force and registers to watch
    forced = sorted(net for net, (instance, pin) in drivers.items()
                    if domain[instance] == SWITCHED and not net.startswith("1'b"))
    registers = []
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if domain[name] == ALWAYS_ON and gate_netlist.SEQUENTIAL_CELL.match(cell):
            outputs = [pin for pin, kind in directions[cell].items() if kind == "OUTPUT"]
            registers += [(name, pin) for pin in outputs]
    counts = {supply: sum(1 for value in domain.values() if value == supply) for supply in (SWITCHED, ALWAYS_ON)}
    print(f"instances on {SWITCHED}  {counts[SWITCHED]:>7}")
    print(f"instances on {ALWAYS_ON} {counts[ALWAYS_ON]:>7}")
    print(f"nets forced unknown    {len(forced):>7}")
    print(f"AON register outputs   {len(registers):>7}")
    if not forced or not registers:
        gate_netlist.fail("nothing to force or nothing to watch")

    # Simulation
    write_map(out / "power_off_map.sv", forced, registers)
    sources = arguments.models + [arguments.netlist, ROOT / "tests/gate/gate_ahb_master.sv",
                                  out / "power_off_map.sv", arguments.bench]
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(source).resolve()) for source in sources) + "\n")
    passed, log = gate_netlist.run_simulation(arguments.simulate.split(), file_list, "power_off_tb", 1,
                                             out / "simulation.log", "POWER OFF PASS",
                                             [f"+cases={Path(arguments.cases).resolve()}",
                                              f"+id={int(arguments.id, 16):08x}"])
    for line in log.splitlines():
        if line.startswith(("ERROR", "  AON", "SW ", "octant", "rx_tone", "POWER OFF")):
            print(line)
    if not passed:
        gate_netlist.fail(f"power-off simulation, see {out / 'simulation.log'}")
    print("PASS power-off simulation")


if __name__ == "__main__":
    main()
