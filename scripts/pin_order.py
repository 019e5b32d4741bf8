#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_order.py  Signal pin order of the final layout
# ------------------------------------------------------------------
"""Usage: pin_order.py FINAL.def ABSTRACT.lef [--top TOP.sv] -o PINS.csv

Writes one row a signal pin, west to east along the south edge, and
exits 1 where a pin lies off that edge, the LEF abstract disagrees, or
the order is not that of the top module's port list (each bus from bit
0 eastward)."""

import argparse
import csv
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_def_pins(path):
    """Pin name, direction, use, layer and centre in microns, and the die."""
    units = 1000.0
    die = None
    pins = []
    in_pins = False
    pin = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers[:4]]
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                pin = parse_pin_line(text, pin, pins, units)
    if die is None:
        sys.exit("pin_order.py: no DIEAREA in %s" % path)
    return pins, die


def parse_pin_line(text, pin, pins, units):
    """Adds one DEF line to the pin being read and returns that pin."""
    start = re.match(r"- (\S+) \+ NET \S+", text)
    if start:
        pin = {"name": start.group(1).replace("\\", ""), "direction": None, "use": "SIGNAL",
               "layer": None, "rect": None, "origin": None}
        pins.append(pin)
    if pin is None:
        return pin
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    if direction:
        pin["direction"] = direction.group(1)
    use = re.search(r"\+ USE (\w+)", text)
    if use:
        pin["use"] = use.group(1)
    # Supply pins have several ports: the first one stands for the pin
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if layer and pin["layer"] is None:
        pin["layer"] = layer.group(1)
        pin["rect"] = [int(value) / units for value in layer.groups()[1:]]
    placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if placed and pin["origin"] is None:
        pin["origin"] = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3))
    return pin


def pin_centre(pin):
    """Centre of an unrotated pin shape about its placement."""
    if pin["origin"][2] != "N":
        sys.exit("pin_order.py: pin %s has orientation %s" % (pin["name"], pin["origin"][2]))
    x_low, y_low, x_high, y_high = pin["rect"]
    return (pin["origin"][0] + (x_low + x_high) / 2, pin["origin"][1] + (y_low + y_high) / 2,
            pin["origin"][1] + y_low)


def read_lef_pins(path):
    """Pin names and uses of the abstract's one macro."""
    uses = {}
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            start = re.match(r"PIN (\S+)$", text)
            if start:
                name = start.group(1)
                uses[name] = "SIGNAL"
            elif name and text.startswith("USE "):
                uses[name] = text.split()[1]
            elif name and text == "END %s" % name:
                name = None
    return uses


def declared_order(path):
    """Port bits in the order of the top module's declarations."""
    text = re.sub(r"//.*", "", open(path).read())
    order = []
    for width, name in re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", text):
        if width:
            high, low = [int(value) for value in re.findall(r"\d+", width)]
            order.extend("%s[%d]" % (name, bit) for bit in range(min(low, high), max(low, high) + 1))
        else:
            order.append(name)
    if not order:
        sys.exit("pin_order.py: no ports declared in %s" % path)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("--top", help="top module whose port list gives the order")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    pins, die = read_def_pins(arguments.def_file)
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    faults = []

    # Edge and order
    rows = []
    for pin in signals:
        if pin["rect"] is None or pin["origin"] is None:
            faults.append("pin %s is not placed" % pin["name"])
            continue
        x, y, bottom = pin_centre(pin)
        if abs(bottom - die[1]) > 1e-6:
            faults.append("pin %s at (%.3f, %.3f) is not on the south edge" % (pin["name"], x, y))
        rows.append((x, pin["name"], DIRECTIONS.get(pin["direction"], "unknown"), pin["layer"], y))
    rows.sort()
    for (x_west, name_west, *_), (x_east, name_east, *_) in zip(rows, rows[1:]):
        if x_east - x_west < 1e-6:
            faults.append("pins %s and %s share x = %.3f" % (name_west, name_east, x_west))

    # Order of the port list
    if arguments.top:
        expected = declared_order(arguments.top)
        placed = [name for _, name, *_ in rows]
        if placed != expected:
            first = next((index for index, (one, other) in enumerate(zip(placed, expected)) if one != other),
                         min(len(placed), len(expected)))
            faults.append("pin order departs from %s at position %d: %s where %s is declared"
                          % (arguments.top, first, placed[first] if first < len(placed) else "no pin",
                             expected[first] if first < len(expected) else "no port"))

    # Abstract against layout
    lef_uses = read_lef_pins(arguments.lef_file)
    lef_signals = {name for name, use in lef_uses.items() if use not in SUPPLY_USES}
    def_signals = {pin["name"] for pin in signals}
    for name in sorted(def_signals - lef_signals):
        faults.append("pin %s is missing from the LEF abstract" % name)
    for name in sorted(lef_signals - def_signals):
        faults.append("pin %s of the LEF abstract is not in the layout" % name)

    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um"])
        for x, name, direction, layer, y in rows:
            writer.writerow([name, direction, "south", layer, "%.3f" % x, "%.3f" % y])

    for fault in faults:
        print("pin_order.py: %s" % fault)
    print("pin_order.py: %d signal pins written to %s, %d faults" % (len(rows), arguments.output, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
