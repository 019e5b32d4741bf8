#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  Hand-off views held to the final layout
# ------------------------------------------------------------------
"""Usage: check_views.py --supplies SUPPLIES.txt --upf UPF --def FINAL.def
       --lef ABSTRACT.lef --pins PINS.csv --netlist POWER.v
       --liberty STATE VIEW.lib ... --spef SCALE CORNER.spef ...

Prints one line for each view checked and every fault found, and exits 1
on any fault."""

import argparse
import csv
import hashlib
import re
import sys

from pin_supplies import (SupplyError, read_liberty, read_power_states, read_table, resolve, signal_pins,
                          voltage_maps)

PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
ARC_GROUPS = {"timing", "internal_power"}
ROUTING = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|LAYER)\s+(\w+)")


# ==================================================================
# Layout
# ==================================================================

def read_def(path, supplies):
    """Instances with their masters, the supply net of every supply pin
    that the nets list (an instance of * stands for all), the supply
    ports, and the layers that wires and pins use."""
    masters = {}
    connections = {}
    supply_ports = {}
    layers = set()
    section = None
    net = None
    listing = False
    pin = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            word = text.split(" ", 1)[0] if text else ""
            if word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section == "COMPONENTS" and word == "-":
                fields = text.split()
                masters[fields[1].replace("\\", "")] = fields[2]
            elif section in ("SPECIALNETS", "NETS"):
                if word == "-":
                    net = text.split()[1]
                    listing = True
                # The connections come first, up to the net's first option
                if listing:
                    head, plus, _ = text.partition("+")
                    if net in supplies:
                        for instance, name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                            if instance != "PIN":
                                connections[(instance.replace("\\", ""), name.replace("\\", ""))] = net
                    listing = not plus and not text.endswith(";")
                layers.update(ROUTING.findall(text))
            elif section == "PINS":
                if word == "-":
                    pin = text.split()[1]
                if pin in supplies:
                    supply_ports[pin] = supply_ports.get(pin, 0) + text.count("+ PORT")
                layers.update(re.findall(r"\+ LAYER (\w+)", text))
    return masters, connections, supply_ports, {layer for layer in layers if re.match(r"(Top)?Metal\d", layer)}


# ==================================================================
# Liberty
# ==================================================================

def check_liberty(path, state, supplies, relations, power, faults):
    _, library = read_liberty(path)
    off = {net for net, states in power.items() if not states[state]}
    maps = voltage_maps(library)
    for net, use in supplies.items():
        if net not in maps:
            faults.append("%s: no voltage_map for %s" % (path, net))
        elif use == "POWER" and (maps[net] == 0) != (net in off):
            faults.append("%s: %s is at %.2f V, but %s in state %s"
                          % (path, net, maps[net], "off" if net in off else "on", state))

    cell = library.groups("cell")[0]
    pg_pins = {group.name: group for group in cell.groups("pg_pin")}
    for net, use in supplies.items():
        group = pg_pins.get(net)
        if group is None:
            faults.append("%s: pg_pin %s missing" % (path, net))
            continue
        if group.attribute("pg_type") != PG_TYPES[use]:
            faults.append("%s: pg_pin %s has pg_type %s, not %s" % (path, net, group.attribute("pg_type"), PG_TYPES[use]))
        if group.attribute("voltage_name") not in maps:
            faults.append("%s: pg_pin %s names voltage %s, which has no voltage_map"
                          % (path, net, group.attribute("voltage_name")))
    for name in sorted(set(pg_pins) - set(supplies)):
        faults.append("%s: pg_pin %s is no supply net of the layout" % (path, name))

    pins = signal_pins(cell)
    names = {pin.name for pin in pins}
    for name in sorted(set(relations) - names):
        faults.append("%s: port %s of the layout has no pin" % (path, name))
    off_pins = set()
    for pin in pins:
        if pin.name not in relations:
            faults.append("%s: pin %s is no port of the layout" % (path, pin.name))
            continue
        expected = relations[pin.name]
        for key, use, want in (("related_power_pin", "POWER", expected[0]), ("related_ground_pin", "GROUND", expected[1])):
            found = pin.attribute(key)
            if found is None:
                faults.append("%s: pin %s has no %s" % (path, pin.name, key))
            elif found not in pg_pins or supplies.get(found) != use:
                faults.append("%s: pin %s has %s %s, which is no %s pg_pin" % (path, pin.name, key, found, use.lower()))
            elif found != want:
                faults.append("%s: pin %s has %s %s, the layout %s (%s)" % (path, pin.name, key, found, want, expected[2]))
        if expected[0] in off:
            off_pins.add(pin.name)
            if pin.groups("timing") or pin.groups("internal_power"):
                faults.append("%s: pin %s is on %s, which is off, but keeps arcs" % (path, pin.name, expected[0]))

    arcs = 0
    constant = 0
    for pin in pins:
        for group in pin.groups("timing"):
            arcs += 1
            related = set((group.attribute("related_pin") or "").split())
            if related & off_pins:
                faults.append("%s: arc %s to %s starts on a pin that is off" % (path, " ".join(related), pin.name))
        if pin.attribute("direction") == "output" and pin.attribute("function") in ("0", "1"):
            constant += 1
    print("check_views.py: %s: state %s, %d pins, %d off, %d arcs, %d constant outputs"
          % (path, state, len(pins), len(off_pins), arcs, constant))


# ==================================================================
# Abstract and pin order
# ==================================================================

def read_lef(path):
    """Pins of the one macro: use, layers and rectangles, and the layers
    of its obstructions."""
    pins = {}
    obstructions = set()
    size = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            start = re.match(r"PIN (\S+)$", text)
            if text.startswith("SIZE "):
                fields = text.split()
                size = (float(fields[1]), float(fields[3]))
            elif start:
                pin = {"use": "SIGNAL", "shapes": []}
                pins[start.group(1)] = pin
            elif pin is not None and text.startswith("USE "):
                pin["use"] = text.split()[1]
            elif text.startswith("LAYER "):
                layer = text.split()[1]
                if in_obs:
                    obstructions.add(layer)
            elif text.startswith("RECT ") and pin is not None:
                pin["shapes"].append((layer, [float(value) for value in text.split()[1:5]]))
            elif text == "OBS":
                in_obs = True
                pin = None
            elif in_obs and text == "END":
                in_obs = False
            elif pin is not None and re.match(r"END \S+$", text):
                pin = None
    return pins, obstructions, size


def check_abstract(path, pins_csv, supply_ports, used_layers, faults):
    pins, obstructions, size = read_lef(path)
    if size is None:
        faults.append("%s: no SIZE" % path)
        return

    # Supply pins
    for name, ports in sorted(supply_ports.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append("%s: supply pin %s missing" % (path, name))
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"TopMetal2"}:
            faults.append("%s: supply pin %s on %s, not TopMetal2" % (path, name, ", ".join(sorted(layers))))
        if len(pin["shapes"]) != ports:
            faults.append("%s: supply pin %s has %d shapes, the layout %d taps" % (path, name, len(pin["shapes"]), ports))

    # Signal pins on the south edge, in the layout's order
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    west_to_east = []
    for name, pin in signals.items():
        if not pin["shapes"]:
            faults.append("%s: pin %s has no shape" % (path, name))
            continue
        low = min(rect[1] for _, rect in pin["shapes"])
        if low != 0:
            faults.append("%s: pin %s is not on the south edge (lowest y %.3f)" % (path, name, low))
        west_to_east.append((min(rect[0] for _, rect in pin["shapes"]), name))
    order = [name for _, name in sorted(west_to_east)]
    with open(pins_csv) as stream:
        listed = [row["name"] for row in csv.DictReader(stream)]
    if order != listed:
        first = next((index for index, (one, other) in enumerate(zip(order, listed)) if one != other),
                     min(len(order), len(listed)))
        faults.append("%s: pin order differs from %s from position %d (%s against %s)"
                      % (path, pins_csv, first, order[first] if first < len(order) else "end",
                         listed[first] if first < len(listed) else "end"))

    # Obstructions
    for layer in sorted(used_layers - obstructions):
        faults.append("%s: layer %s carries wires or pins of the layout but no obstruction" % (path, layer))
    print("check_views.py: %s: %d signal pins on the south edge in order, supply pins %s on TopMetal2, "
          "obstructions on %s" % (path, len(order), ", ".join("%s (%d)" % item for item in sorted(supply_ports.items())),
                                  ", ".join(sorted(obstructions))))


# ==================================================================
# Netlist with supplies
# ==================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*([^()]*?)\s*\)")


def check_netlist(path, top, supplies, masters, connections, faults):
    text = open(path).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    ports = {port.strip().lstrip("\\") for port in header.group(1).split(",")} if header else set()
    for net in supplies:
        if net not in ports:
            faults.append("%s: supply port %s missing" % (path, net))

    found = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name] = master
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip().lstrip("\\")
            if net in supplies:
                found[(name, pin.strip().lstrip("\\"))] = net

    # Every listed supply pin, and every pin that a * entry covers
    everywhere = {pin: net for (instance, pin), net in connections.items() if instance == "*"}
    listed = {key: net for key, net in connections.items() if key[0] != "*"}
    wrong = []
    for key, net in sorted(listed.items()):
        if found.get(key) != net:
            wrong.append("%s/%s is on %s, the layout %s" % (key[0], key[1], found.get(key), net))
    for key, net in sorted(found.items()):
        expected = everywhere.get(key[1])
        if key not in listed and expected != net:
            wrong.append("%s/%s is on %s, the layout %s" % (key[0], key[1], net, expected))

    # Each instance has both supplies, and a master the same supply pins
    pins_of = {}
    uses = {}
    for (instance, pin), net in found.items():
        pins_of.setdefault(instance, set()).add(pin)
        uses.setdefault(instance, set()).add(supplies[net])
    missing = sorted(set(masters) - set(instances))
    for name in missing:
        wrong.append("instance %s of the layout is missing" % name)
    shapes = {}
    for instance, master in sorted(instances.items()):
        if uses.get(instance) != {"POWER", "GROUND"}:
            wrong.append("instance %s (%s) lacks a power or a ground connection" % (instance, master))
        shapes.setdefault(master, set()).add(tuple(sorted(pins_of.get(instance, ()))))
    for master, variants in sorted(shapes.items()):
        if len(variants) > 1:
            wrong.append("instances of %s differ in their supply pins: %s" % (master, sorted(variants)))

    for fault in wrong[:10]:
        faults.append("%s: %s" % (path, fault))
    if len(wrong) > 10:
        faults.append("%s: %d faults in all" % (path, len(wrong)))
    macros = sorted(instance for instance, master in instances.items() if master.startswith("RM_"))
    macro_pins = sum(len(pins_of.get(instance, ())) for instance in macros)
    print("check_views.py: %s: %d instances, %d supply connections (%d listed, the rest under *), "
          "%d macros with %d supply pins"
          % (path, len(instances), len(found), len(listed), len(macros), macro_pins))


# ==================================================================
# Parasitics
# ==================================================================

def check_spef(views, top, faults):
    bodies = set()
    for scale, path in views:
        digest = hashlib.sha256()
        unit = None
        design = None
        with open(path, "rb") as stream:
            for line in stream:
                if line.startswith(b"*C_UNIT"):
                    unit = line.split()[1].decode()
                elif line.startswith(b"*DESIGN "):
                    design = line.split()[1].decode().strip('"')
                elif not line.startswith(b"*DATE"):
                    digest.update(line)
        if unit is None or float(unit) != float(scale):
            faults.append("%s: capacitance unit %s pF, not %s" % (path, unit, scale))
        if design != top:
            faults.append("%s: design %s, not %s" % (path, design, top))
        bodies.add(digest.hexdigest())
        print("check_views.py: %s: design %s, capacitance scaled by %s" % (path, design, unit))
    if len(bodies) != 1:
        faults.append("the SPEF files differ beyond their capacitance unit")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--supplies", required=True)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("STATE", "FILE"))
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("SCALE", "FILE"))
    parser.add_argument("--top", default="sorata_fft", help="module and design name of the views")
    arguments = parser.parse_args()

    faults = []
    try:
        if not arguments.liberty or not arguments.spef:
            raise SupplyError("no Liberty or no SPEF view to check")
        supplies, ports = read_table(arguments.supplies)
        power = read_power_states(arguments.upf)
        relations = resolve(supplies, ports, power)
        masters, connections, supply_ports, used_layers = read_def(arguments.def_file, supplies)

        for state, path in arguments.liberty:
            if any(state not in states for states in power.values()):
                raise SupplyError("%s has no power state %s" % (arguments.upf, state))
            check_liberty(path, state, supplies, relations, power, faults)
        check_abstract(arguments.lef, arguments.pins, supply_ports, used_layers, faults)
        check_netlist(arguments.netlist, arguments.top, supplies, masters, connections, faults)
        check_spef(arguments.spef, arguments.top, faults)
    except (SupplyError, OSError) as error:
        faults.extend(str(error).splitlines())

    for fault in faults:
        print("check_views.py: FAULT %s" % fault)
    print("check_views.py: %d faults" % len(faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
