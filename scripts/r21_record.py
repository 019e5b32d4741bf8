# ------------------------------------------------------------------
# r21_record.py  Record of the metal-only change
# ------------------------------------------------------------------

"""Write the record of a metal-only change from its start and final DEF.

usage: r21_record.py --start DEF --final DEF --edits LIST --tech-lef LEF
                     [--timing-start FILE --timing-final FILE] --out FILE

The record lists the spare cells used with their places, the other cells
rewired, the nets whose pins changed, the nets rerouted, the wires and
vias of every layer before and after, and the worst slack of each scene
before and after. It ends with an error when a cell was added, removed,
moved or resized, or when a wire, via or fill shape above Metal5 changed,
since a metal-only change allows neither.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import r21_def  # noqa: E402

FROZEN_LAYERS = ("TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
LAYER_ORDER = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5") + FROZEN_LAYERS


def layer_key(layer):
    return (LAYER_ORDER.index(layer), layer) if layer in LAYER_ORDER else (len(LAYER_ORDER), layer)


def read_timing(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            words = line.split()
            if len(words) == len(header):
                rows[words[1]] = dict(zip(header[2:], words[2:]))
    return rows


def cell_changes(start, final):
    added = sorted(set(final.components) - set(start.components))
    removed = sorted(set(start.components) - set(final.components))
    resized = []
    moved = []
    for name in set(start.components) & set(final.components):
        before, after = start.components[name], final.components[name]
        if before[0] != after[0]:
            resized.append(name)
        if before[1] != after[1]:
            moved.append(name)
    return added, removed, sorted(resized), sorted(moved)


def layer_table(start, final):
    """Per layer: nets changed, wire length and shape count before and after."""
    table = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    rerouted = set()
    for name in set(start.wires) | set(final.wires):
        before = start.wires.get(name, {})
        after = final.wires.get(name, {})
        for layer in set(before) | set(after):
            shapes_before, length_before = before.get(layer, (collections.Counter(), 0))
            shapes_after, length_after = after.get(layer, (collections.Counter(), 0))
            row = table[layer]
            row[1] += length_before
            row[2] += length_after
            row[3] += sum(shapes_before.values())
            row[4] += sum(shapes_after.values())
            if shapes_before != shapes_after:
                row[0] += 1
                rerouted.add(name)
    return table, rerouted


def special_table(start, final):
    """Per layer: count of supply shapes that differ."""
    changed = collections.Counter()
    for name in set(start.special) | set(final.special):
        before = start.special.get(name, collections.Counter())
        after = final.special.get(name, collections.Counter())
        difference = (before - after) + (after - before)
        for (layer, _), count in difference.items():
            changed[layer] += count
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--timing-start")
    parser.add_argument("--timing-final")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new_nets, moves = r21_def.read_edits(args.edits)
    start = r21_def.Def(args.start, args.tech_lef)
    final = r21_def.Def(args.final, args.tech_lef)
    units = final.units
    lines = []
    faults = []

    # ==================================================================
    # Cells
    # ==================================================================

    edited = []
    for pin, _, _ in moves:
        inst = pin.rsplit("/", 1)[0]
        if inst not in edited:
            edited.append(inst)
    spares = final.spares()
    # A spare whose output only gains loads is used without a pin of
    # its own in the list
    targets = {target for _, _, target in moves}
    for net in targets & set(start.nets):
        for inst, pin in start.nets[net]:
            if pin in ("Y", "X", "Q") and inst in spares and inst not in edited:
                edited.append(inst)
    lines.append("Spare cells used")
    lines.append(f"  {'cell':<52} {'master':<22} {'x um':>9} {'y um':>9}")
    for inst in edited:
        if inst in spares:
            master, place = final.components[inst]
            x, y = (place[1] / units, place[2] / units) if place else (float("nan"), float("nan"))
            lines.append(f"  {inst:<52} {master:<22} {x:>9.2f} {y:>9.2f}")
    lines.append("")
    lines.append("Other cells rewired")
    for inst in edited:
        if inst not in spares:
            master = final.components.get(inst, ("missing", None))[0]
            lines.append(f"  {inst:<52} {master:<22}")
    lines.append("")

    added, removed, resized, moved = cell_changes(start, final)
    lines.append("Cells")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"  {label:<10} {len(names):>6}  {' '.join(names[:8])}")
        if names:
            faults.append(f"{len(names)} cells {label}")
    lines.append("")

    # ==================================================================
    # Nets
    # ==================================================================

    changed = sorted(name for name in set(start.nets) | set(final.nets)
                     if start.nets.get(name) != final.nets.get(name))
    lines.append(f"Nets whose pins changed: {len(changed)}")
    lines.append(f"  {'net':<40} {'state':<8} {'pins':>10}  layers rewired")
    for name in changed:
        before = len(start.nets.get(name, ()))
        after = len(final.nets.get(name, ()))
        state = "new" if name not in start.nets else "removed" if name not in final.nets else "changed"
        wires_before = start.wires.get(name, {})
        wires_after = final.wires.get(name, {})
        layers = sorted((layer for layer in set(wires_before) | set(wires_after)
                         if wires_before.get(layer, (None,))[0] != wires_after.get(layer, (None,))[0]), key=layer_key)
        lines.append(f"  {name:<40} {state:<8} {before:>4} -> {after:<4} {' '.join(layers) or '-'}")
    lines.append("")

    table, rerouted = layer_table(start, final)
    others = sorted(rerouted - set(changed))
    lines.append(f"Nets rerouted: {len(rerouted)}, of which {len(others)} kept their pins")
    for name in others[:40]:
        lines.append(f"  {name}")
    if len(others) > 40:
        lines.append(f"  and {len(others) - 40} more")
    lines.append("")

    supply = special_table(start, final)
    lines.append("Signal wiring by layer (length in um, shapes are segments and vias)")
    lines.append(f"  {'layer':<10} {'nets changed':>12} {'length before':>14} {'length after':>14} "
                 f"{'shapes before':>14} {'shapes after':>13} {'supply shapes changed':>22}")
    for layer in sorted(set(table) | set(supply), key=layer_key):
        row = table.get(layer, [0, 0, 0, 0, 0])
        lines.append(f"  {layer:<10} {row[0]:>12} {row[1] / units:>14.1f} {row[2] / units:>14.1f} "
                     f"{row[3]:>14} {row[4]:>13} {supply.get(layer, 0):>22}")
        if layer in FROZEN_LAYERS and (row[0] or supply.get(layer, 0)):
            faults.append(f"{layer} changed")
    touched = [layer for layer in sorted(table, key=layer_key) if table[layer][0]]
    lines.append(f"  layers touched: {', '.join(touched) if touched else 'none'}")
    lines.append("")

    # ==================================================================
    # Slack
    # ==================================================================

    if args.timing_start and args.timing_final:
        before = read_timing(args.timing_start)
        after = read_timing(args.timing_final)
        lines.append("Worst slack by scene in ns, before and after (limits: slew, capacitance, fanout violations)")
        lines.append(f"  {'scene':<14} {'setup':>15} {'hold':>15} {'recovery':>15} {'removal':>15} {'limits':>9}")
        for scene in before:
            row_before = before[scene]
            row_after = after.get(scene, {})
            cells = [f"{row_before[key]:>6} {row_after.get(key, '-'):>7}" for key in ("setup", "hold", "recovery", "removal")]
            lines.append(f"  {scene:<14} " + " ".join(f"{cell:>15}" for cell in cells)
                         + f" {row_before['limits']:>3} {row_after.get('limits', '-'):>4}")
        lines.append("")

    if faults:
        lines.append("NOT METAL-ONLY: " + "; ".join(faults))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
