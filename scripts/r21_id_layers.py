#!/usr/bin/env python3
# ------------------------------------------------------------------
# r21_id_layers.py  Layers of wiring changed between two DEFs
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter


# ==================================================================
# DEF reading
# ==================================================================

def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


# Vias that the DEF defines by their layers
def via_layers(text):
    layers = {}
    block = section(text, "VIAS") or ""
    for name, body in re.findall(r"-\s+(\S+)(.*?);", block, re.S):
        stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if stack:
            layers[name] = (stack.group(2), [stack.group(1), stack.group(3)])
    return layers


# Cut and metal layers of each via of the technology LEF
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    cuts = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\s*;", text, re.M | re.I))
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        vias[name] = ([layer for layer in layers if layer in cuts][0], [layer for layer in layers if layer not in cuts])
    return vias


def via_layer(name, defined):
    if name in defined:
        return defined[name][0]
    raise SystemExit("r21_id_layers: via %s is in neither the technology LEF nor the DEF" % name)


# Shapes of one net as (layer, shape) pairs, a segment by its sorted
# end points and extensions, a via by its name and centre
def net_shapes(body, defined):
    shapes = []
    tokens = re.findall(r"\(|\)|[^\s()]+", body)
    index = 0
    routed = False
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            routed = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 2
            if routed:
                layer, point = tokens[index], None
                index += 1
            continue
        if not routed:
            index += 1
            continue
        if token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            if point is not None:
                ends = sorted([(point[0], point[1], point[2]), (x, y, extension)])
                shapes.append((layer, ("segment", *ends[0], *ends[1])))
            point = (x, y, extension)
            index = end + 1
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            shapes.append((layer, ("rect", point[0], point[1], *map(int, values))))
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token in ("TAPER",):
            index += 1
        elif token == "VIRTUAL":
            raise SystemExit("r21_id_layers: VIRTUAL wiring is not read")
        else:
            shapes.append((via_layer(token, defined), ("via", token, point[0], point[1])))
            metals = defined[token][1]
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
    return shapes


def read_def(path, tech_vias):
    with open(path) as handle:
        text = handle.read()
    nets = section(text, "NETS")
    if nets is None:
        raise SystemExit("r21_id_layers: %s has no NETS section" % path)
    defined = dict(tech_vias)
    defined.update(via_layers(text))
    wiring = {}
    pins = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.S | re.M):
        wiring[name] = Counter(net_shapes(body, defined))
        head = body.split("+", 1)[0]
        pins[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return wiring, pins, section(text, "SPECIALNETS") or ""


# ==================================================================
# Comparison
# ==================================================================

def layers_of(counter):
    return sorted({layer for layer, _ in counter})


def main():
    parser = argparse.ArgumentParser(description="Lists the layers on which the wiring of each net differs between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="Metal2", help="the one layer that may change")
    parser.add_argument("--net", action="append", default=[], help="a net that may change, once for each")
    arguments = parser.parse_args()

    tech_vias = read_lef(arguments.tech_lef)
    wiring_before, pins_before, special_before = read_def(arguments.before, tech_vias)
    wiring_after, pins_after, special_after = read_def(arguments.after, tech_vias)
    faults = []

    if special_before != special_after:
        faults.append("the supply wiring (SPECIALNETS) differs")

    # Per net
    rows = []
    for name in sorted(set(wiring_before) | set(wiring_after)):
        before = wiring_before.get(name, Counter())
        after = wiring_after.get(name, Counter())
        changed_pins = pins_before.get(name) != pins_after.get(name)
        if before == after and not changed_pins:
            continue
        layers = layers_of((before - after) + (after - before))
        rows.append((name, layers, changed_pins))
        if name not in arguments.net:
            faults.append("net %s changed (%s)" % (name, ", ".join(layers) or "pins"))

    # Per layer over the whole layout, so that a shape that only moves
    # from one net to another does not count as a change of its layer
    total_before = Counter()
    total_after = Counter()
    for counter in wiring_before.values():
        total_before.update(counter)
    for counter in wiring_after.values():
        total_after.update(counter)
    changed_layers = layers_of((total_before - total_after) + (total_after - total_before))
    for layer in changed_layers:
        if layer != arguments.layer:
            faults.append("layer %s changed" % layer)

    print("%-32s %-5s %s" % ("Net", "Pins", "Layers that differ"))
    for name, layers, changed_pins in rows:
        moved = [layer for layer in layers if layer not in changed_layers]
        text = ", ".join(layer + (" (moved between nets)" if layer in moved else "") for layer in layers)
        print("%-32s %-5s %s" % (name, "yes" if changed_pins else "no", text or "-"))
    print()
    print("Layers changed in the layout: %s" % (", ".join(changed_layers) or "none"))
    if faults:
        for fault in faults:
            print("FAIL: %s" % fault)
        return 1
    if not rows:
        print("FAIL: no net differs")
        return 1
    print("PASS: only %s changed, on %d nets" % (arguments.layer, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
