#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py  Scan chain view of the final layout
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import scan_shift  # noqa: E402

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv")

CHAIN_COLUMNS = ["chain", "scan_in", "scan_out", "clock", "edge", "length", "inverted"]
FLOP_COLUMNS = ["chain", "position", "instance", "cell", "x_um", "y_um"]


def plain(name):
    """Instance or net name as the DEF and the view write it."""
    return name[1:].rstrip() if name.startswith("\\") else name


# ==================================================================
# Netlist tracing
# ==================================================================

class Design:
    def __init__(self, netlist_path, lefs):
        self.netlist = gate_netlist.Netlist(netlist_path)
        self.drivers, self.loads = self.netlist.connectivity(gate_netlist.lef_directions(lefs))
        self.scan_in = self._bits("scan_in", "input")
        self.scan_out = self._bits("scan_out", "output")
        self.netlist.scan_out_bits = set(self.scan_out)
        self.by_plain_name = {plain(name): name for name in self.netlist.instances}
        self.scan_flops = [name for name, (cell, pins) in self.netlist.instances.items() if "SCD" in pins]
        self._roots = {}

    def _bits(self, port, direction):
        if self.netlist.ports.get(port) != direction:
            raise gate_netlist.NetlistError(f"the netlist has no {direction} {port}")
        msb, lsb = self.netlist.vectors.get(port, (0, 0))
        return [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]

    def root(self, net, follow_clock_gates):
        """Input port behind a net, through repeaters (and clock gates,
        from GCLK to CLK), and whether the way there inverts."""
        key = (net, follow_clock_gates)
        if key in self._roots:
            return self._roots[key]
        start = net
        steps = 0
        inverted = False
        while True:
            if net in self.netlist.ports and net not in self.drivers:
                if self.netlist.ports[net] != "input":
                    raise gate_netlist.NetlistError(f"net {plain(start)} ends at output port {net}")
                break
            driver = self.drivers.get(net)
            if driver is None:
                raise gate_netlist.NetlistError(f"net {plain(net)} has no driver")
            instance, _ = driver
            cell, pins = self.netlist.instances[instance]
            if follow_clock_gates and CLOCK_GATE.match(cell):
                net = pins["CLK"]
            elif REPEATER.match(cell):
                net = pins["A"]
                inverted ^= bool(INVERTING.match(cell))
            else:
                raise gate_netlist.NetlistError(f"net {plain(start)} passes {plain(instance)} ({cell}), "
                                                f"which is no buffer or clock gate")
            steps += 1
            if steps > 200:
                raise gate_netlist.NetlistError(f"net {plain(start)} loops")
        self._roots[key] = (net, inverted)
        return net, inverted

    def clock(self, flop):
        _, pins = self.netlist.instances[flop]
        port, inverted = self.root(pins["CLK"], True)
        return port, "fall" if inverted else "rise"

    def scan_enable(self, flop):
        _, pins = self.netlist.instances[flop]
        port, inverted = self.root(pins["SCE"], False)
        return port, "low" if inverted else "high"

    def link(self, net, parity):
        """Scan inputs and scan_out ports that a net reaches, by the shift
        simulation's rule: clamps are crossed only where buffers, inverters
        and latches alone reach no single stop."""
        stops = scan_shift.next_stops(self.netlist, self.drivers, self.loads, net, parity,
                                      scan_shift.WITHOUT_CLAMPS)
        if len(stops) != 1:
            stops = scan_shift.next_stops(self.netlist, self.drivers, self.loads, net, parity)
        return stops


# ==================================================================
# DEF placement
# ==================================================================

def def_placement(path):
    """Origin in um and cell of every placed component."""
    placement = {}
    units = None
    section = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif section and words[0] == "-":
                name = words[1].replace("\\", "")
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        placement[name] = (words[2], int(words[at + 2]), int(words[at + 3]))
    if units is None:
        raise gate_netlist.NetlistError(f"{path} gives no distance units")
    return {name: (cell, x / units, y / units) for name, (cell, x, y) in placement.items()}


# ==================================================================
# Write
# ==================================================================

def trace(design, placement):
    chains = []
    flops = []
    for scan_in in design.scan_in:
        index = int(scan_in[len("scan_in["):-1])
        end, names, inverted = scan_shift.trace_chain(design.netlist, design.drivers, design.loads, index)
        clocks = sorted(set(design.clock(name) for name in names))
        if len(clocks) != 1:
            listed = ", ".join(f"{port} {edge}" for port, edge in clocks)
            raise gate_netlist.NetlistError(f"chain {index} mixes clocks: {listed}")
        port, edge = clocks[0]
        chains.append([str(index), scan_in, end, port, edge, str(len(names)), "yes" if inverted else "no"])
        for position, name in enumerate(names, 1):
            cell = design.netlist.instances[name][0]
            if plain(name) not in placement:
                raise gate_netlist.NetlistError(f"scan flop {plain(name)} is not placed in the DEF")
            placed_cell, x, y = placement[plain(name)]
            if placed_cell != cell:
                raise gate_netlist.NetlistError(f"{plain(name)} is {cell} in the netlist and {placed_cell} in the DEF")
            flops.append([str(index), str(position), plain(name), cell, f"{x:.3f}", f"{y:.3f}"])
    return chains, flops


def table(columns, rows):
    widths = [max(len(row[column]) for row in [columns] + rows) for column in range(len(columns))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [columns] + rows]


def write_view(arguments):
    design = Design(arguments.netlist, arguments.lef)
    placement = def_placement(arguments.def_file)
    chains, flops = trace(design, placement)

    enables = set(design.scan_enable(name) for name in design.scan_flops)
    if len(enables) != 1:
        raise gate_netlist.NetlistError(f"scan flops take their scan enable from {sorted(enables)}")
    enable, level = enables.pop()

    on_chains = set(row[2] for row in flops)
    stray = [plain(name) for name in design.scan_flops if plain(name) not in on_chains]
    if stray:
        raise gate_netlist.NetlistError(f"{len(stray)} scan flops are on no chain, {', '.join(stray[:5])}")

    lines = [f"# Scan chains of {design.netlist.module}, generated by scripts/scan_chains.py",
             f"# from {arguments.netlist}",
             f"# and {arguments.def_file}. Do not edit.",
             "# Position 1 is the flop next to scan_in. Coordinates are cell origins in um.",
             "",
             f"scan_enable  {enable}  {level}",
             f"chains       {len(chains)}",
             f"scan_flops   {len(flops)}",
             ""]
    lines += table(CHAIN_COLUMNS, chains)
    lines.append("")
    lines += table(FLOP_COLUMNS, flops)
    Path(arguments.output).write_text("\n".join(lines) + "\n")

    for line in table(CHAIN_COLUMNS, chains):
        print(line)
    print(f"{len(flops)} scan flops on {len(chains)} chains, scan enable {enable} active {level}")


# ==================================================================
# Check
# ==================================================================

def read_view(path):
    settings = {}
    chains = {}
    flops = {}
    columns = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words in (CHAIN_COLUMNS, FLOP_COLUMNS):
            columns = words
            continue
        if columns is None:
            if len(words) < 2:
                raise gate_netlist.NetlistError(f"{where}: unreadable line")
            settings[words[0]] = words[1:]
            continue
        if len(words) != len(columns):
            raise gate_netlist.NetlistError(f"{where}: {len(words)} fields where {len(columns)} are expected")
        row = dict(zip(columns, words))
        if columns == CHAIN_COLUMNS:
            if row["chain"] in chains:
                raise gate_netlist.NetlistError(f"{where}: chain {row['chain']} listed twice")
            chains[row["chain"]] = row
        else:
            flops.setdefault(row["chain"], []).append(row)
    for key in ("scan_enable", "chains", "scan_flops"):
        if key not in settings:
            raise gate_netlist.NetlistError(f"{path}: no {key} line")
    return settings, chains, flops


def check_view(arguments):
    settings, chains, flops = read_view(arguments.view)
    design = Design(arguments.netlist, arguments.lef)
    placement = def_placement(arguments.def_file) if arguments.def_file else None
    faults = []

    # Chain table against the netlist's scan ports
    if int(settings["chains"][0]) != len(chains):
        faults.append(f"view says {settings['chains'][0]} chains and lists {len(chains)}")
    if sorted(row["scan_in"] for row in chains.values()) != sorted(design.scan_in):
        faults.append(f"view's scan inputs differ from the netlist's {len(design.scan_in)} scan_in bits")
    if set(flops) - set(chains):
        faults.append(f"flops listed for chains {sorted(set(flops) - set(chains))} that the chain table lacks")

    # Every scan flop on exactly one chain
    seen = {}
    for chain, rows in flops.items():
        for flop in rows:
            if flop["instance"] in seen:
                faults.append(f"{flop['instance']} is listed on chain {seen[flop['instance']]} and chain {chain}")
            seen[flop["instance"]] = chain
    missing = [plain(name) for name in design.scan_flops if plain(name) not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops of the netlist are on no chain of the view, {', '.join(missing[:5])}")
    if int(settings["scan_flops"][0]) != sum(len(rows) for rows in flops.values()):
        faults.append(f"view says {settings['scan_flops'][0]} scan flops and lists "
                      f"{sum(len(rows) for rows in flops.values())}")

    # Links from scan_in through every flop to scan_out
    for chain, row in chains.items():
        rows = flops.get(chain, [])
        if int(row["length"]) != len(rows):
            faults.append(f"chain {chain}: length {row['length']} but {len(rows)} flops listed")
        if [int(flop["position"]) for flop in rows] != list(range(1, len(rows) + 1)):
            faults.append(f"chain {chain}: positions are not 1 to {len(rows)} in order")
        if row["scan_in"] not in design.scan_in:
            faults.append(f"chain {chain}: {row['scan_in']} is no scan input")
            continue
        net = row["scan_in"]
        parity = False
        after = row["scan_in"]
        broken = False
        for flop in rows:
            name = design.by_plain_name.get(flop["instance"])
            if name is None:
                faults.append(f"chain {chain}: {flop['instance']} is not in the netlist")
                broken = True
                break
            cell, pins = design.netlist.instances[name]
            if cell != flop["cell"]:
                faults.append(f"{flop['instance']} is {cell}, the view says {flop['cell']}")
            stops = design.link(net, parity)
            reached = [(kind, plain(stop)) for kind, stop, _ in stops]
            if reached != [("flop", flop["instance"])]:
                listed = ", ".join(stop for _, stop in reached) or "nothing"
                faults.append(f"chain {chain} position {flop['position']}: {after} reaches {listed}, "
                              f"the view says {flop['instance']}")
                broken = True
                break
            parity = stops[0][2]
            if design.clock(name) != (row["clock"], row["edge"]):
                port, edge = design.clock(name)
                faults.append(f"{flop['instance']} is clocked by {port} ({edge}), "
                              f"the view says {row['clock']} ({row['edge']})")
            if placement is not None:
                placed = placement.get(flop["instance"])
                if placed is None:
                    faults.append(f"{flop['instance']} is not placed in the DEF")
                elif (f"{placed[1]:.3f}", f"{placed[2]:.3f}") != (flop["x_um"], flop["y_um"]):
                    faults.append(f"{flop['instance']} is at ({placed[1]:.3f}, {placed[2]:.3f}) in the DEF, "
                                  f"the view says ({flop['x_um']}, {flop['y_um']})")
            net = pins["Q"]
            after = flop["instance"]
        if broken:
            continue
        stops = design.link(net, parity)
        reached = [(kind, plain(stop)) for kind, stop, _ in stops]
        if reached != [("port", row["scan_out"])]:
            listed = ", ".join(stop for _, stop in reached) or "nothing"
            faults.append(f"chain {chain}: {after} reaches {listed}, the view says {row['scan_out']}")
        elif ("yes" if stops[0][2] else "no") != row["inverted"]:
            faults.append(f"chain {chain}: inverted is {row['inverted']} in the view, not in the netlist")

    # Scan enable of every scan flop
    expected = tuple(settings["scan_enable"][:2])
    wrong = [plain(name) for name in design.scan_flops if design.scan_enable(name) != expected]
    if wrong:
        faults.append(f"{len(wrong)} scan flops take no scan enable from {' active '.join(expected)}, "
                      f"{', '.join(wrong[:5])}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        sys.exit(1)
    print(f"PASS scan chain view, {len(chains)} chains and {len(seen)} scan flops as in {arguments.netlist}")


# ==================================================================
# Command line
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="trace the chains and write the view")
    write.add_argument("netlist")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--lef", action="append", required=True)
    write.add_argument("-o", "--output", required=True)

    check = commands.add_parser("check", help="hold a view to a netlist")
    check.add_argument("view")
    check.add_argument("netlist")
    check.add_argument("--def", dest="def_file")
    check.add_argument("--lef", action="append", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write_view(arguments)
        else:
            check_view(arguments)
    except (gate_netlist.NetlistError, OSError, ValueError) as error:
        gate_netlist.fail(str(error))
    except KeyError as error:
        gate_netlist.fail(f"no pin or field {error}")


if __name__ == "__main__":
    main()
