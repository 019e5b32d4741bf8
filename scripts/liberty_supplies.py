#!/usr/bin/env python3
# ------------------------------------------------------------------
# liberty_supplies.py  Supply pins and relations of a timing view
# ------------------------------------------------------------------
"""Usage: liberty_supplies.py RAW.lib SUPPLIES.txt UPF STATE -o VIEW.lib

Rewrites the block's pg_pin groups from the layout's supply nets, sets
each supply's voltage for the power state, and relates every signal pin
to the supply of the cells behind it. Pins on a supply that is off in
the state lose their arcs and checks. Exits 1 on any pin it cannot
resolve."""

import argparse
import re
import sys

from pin_supplies import (Group, SupplyError, read_liberty, read_power_states, read_table, resolve,
                          signal_pins, voltage_maps)

PG_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}
ARC_GROUPS = {"timing", "internal_power"}


def set_voltages(library, supplies, off):
    """One voltage_map for each supply net, 0 V for those that are off."""
    maps = voltage_maps(library)
    nominal = library.attribute("nom_voltage")
    if nominal is None:
        raise SupplyError("the library has no nom_voltage")
    kept = [item for item in library.items
            if not (isinstance(item, str) and re.match(r"\s*voltage_map\s*\(", item))]
    anchor = next(index for index, item in enumerate(kept)
                  if isinstance(item, str) and re.match(r"\s*nom_voltage\s*:", item)) + 1
    lines = []
    for net, use in supplies.items():
        if use == "GROUND" or net in off:
            volts = 0.0
        else:
            volts = maps.get(net, float(nominal))
        lines.append('  voltage_map("%s", %.2f);\n' % (net, volts))
    library.items = kept[:anchor] + ["\n"] + lines + kept[anchor:]


def set_pg_pins(cell, supplies, off):
    """The cell's pg_pin groups, in the order of the layout's nets."""
    kept = [item for item in cell.items if not (isinstance(item, Group) and item.kind == "pg_pin")]
    first = next(index for index, item in enumerate(kept) if isinstance(item, Group))
    groups = []
    for net, use in supplies.items():
        group = Group('    pg_pin("%s") {\n' % net, "pg_pin", net)
        group.items = ["      pg_type : %s;\n" % PG_TYPES[use], '      voltage_name : "%s";\n' % net]
        if net in off:
            group.items.append("      /* off in this power state */\n")
        group.tail = "    }\n"
        groups.append(group)
    cell.items = kept[:first] + groups + kept[first:]


def relate(pin, power, ground, off, off_pins):
    """Relation of one signal pin, placed after its direction. Arcs that
    start or end on a pin of a supply that is off are dropped."""
    indent = re.match(r"\s*", pin.head).group(0) + "  "
    lines = ['%srelated_power_pin : "%s";\n' % (indent, power),
             '%srelated_ground_pin : "%s";\n' % (indent, ground),
             '%spower_down_function : "!%s + %s";\n' % (indent, power, ground)]
    if pin.attribute("direction") == "output" and pin.attribute("same_signal") in ("0", "1"):
        # The timer holds this output constant in the mode, as a clamp does
        # while SW is off
        lines.append('%sfunction : "%s";\n' % (indent, pin.attribute("same_signal")))
    items = [item for item in pin.items
             if not (isinstance(item, str) and re.match(r"\s*(related_power_pin|related_ground_pin|"
                                                       r"power_down_function)\s*:", item))]
    if power in off:
        items = [item for item in items if not (isinstance(item, Group) and item.kind in ARC_GROUPS)]
    items = [item for item in items
             if not (isinstance(item, Group) and item.kind in ARC_GROUPS
                     and set((item.attribute("related_pin") or "").split()) & off_pins)]
    place = next((index + 1 for index, item in enumerate(items)
                  if isinstance(item, str) and re.match(r"\s*direction\s*:", item)), 0)
    pin.items = items[:place] + lines + items[place:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("liberty")
    parser.add_argument("supplies")
    parser.add_argument("upf")
    parser.add_argument("state")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        supplies, ports = read_table(arguments.supplies)
        power = read_power_states(arguments.upf)
        if any(arguments.state not in states for states in power.values()):
            raise SupplyError("%s has no power state %s" % (arguments.upf, arguments.state))
        missing = sorted(set(supplies) - set(power))
        if missing:
            raise SupplyError("supply nets %s of the layout have no state in %s" % (", ".join(missing), arguments.upf))
        off = {net for net, states in power.items() if not states[arguments.state]}
        relations = resolve(supplies, ports, power)

        root, library = read_liberty(arguments.liberty)
        cells = library.groups("cell")
        if len(cells) != 1:
            raise SupplyError("%s holds %d cells, not one" % (arguments.liberty, len(cells)))
        cell = cells[0]

        set_voltages(library, supplies, off)
        set_pg_pins(cell, supplies, off)

        pins = signal_pins(cell)
        names = {pin.name for pin in pins}
        faults = ["pin %s of the Liberty has no port in the layout" % name for name in sorted(names - set(relations))]
        faults += ["port %s of the layout has no pin in the Liberty" % name for name in sorted(set(relations) - names)]
        if faults:
            raise SupplyError("\n".join(faults))
        off_pins = {name for name, (power_net, _, _) in relations.items() if power_net in off}
        for pin in pins:
            power_net, ground_net, _ = relations[pin.name]
            relate(pin, power_net, ground_net, off, off_pins)
    except (SupplyError, OSError) as error:
        for line in str(error).splitlines():
            print("liberty_supplies.py: %s" % line, file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write(root.text())

    counts = {}
    for power_net, ground_net, _ in relations.values():
        counts[power_net] = counts.get(power_net, 0) + 1
    summary = ", ".join("%d on %s" % (count, net) for net, count in sorted(counts.items()))
    print("liberty_supplies.py: %s, state %s, %d pins (%s), off: %s"
          % (arguments.output, arguments.state, len(relations), summary, ", ".join(sorted(off)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
