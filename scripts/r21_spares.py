# ------------------------------------------------------------------
# r21_spares.py  Nearest free spare cells for an edit list
# ------------------------------------------------------------------

"""Propose the nearest free spare cell of each kind to a place.

usage: r21_spares.py DEF (--near X Y | --near-cell NAME) [--region aon|sw]
                     [--count N] KIND [KIND ...]
       r21_spares.py DEF --summary

KIND is the cell's name in the spare cluster without its prefix, such as
xor2, nand2_0, a21oi, delay, ff_hclk_0 or tap_rst_hclk. A spare is free
while its output drives nothing but scan data pins. Places are in micrometres, and the
distance is Manhattan from the place to the cell's origin. The result is
a proposal for the edit list, which is written and committed by hand.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import r21_def  # noqa: E402

OUTPUTS = ("Y", "X", "Q")

# A spare flop on a scan chain drives the next flop's scan data pin,
# directly or through the chain's hold buffers, inverter pairs, port
# buffers and scan_out clamps, which is no use of the spare.
SCAN_DATA = ("SCD",)
CHAIN_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
SCAN_CLAMP = "u_clamp_scan_out."


def scan_only(design, net, pins_of, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return True
    seen.add(net)
    for inst, pin in design.nets[net]:
        if pin in SCAN_DATA or pin in OUTPUTS:
            continue
        if inst == "PIN":
            if not pin.startswith("scan_out"):
                return False
            continue
        master = design.components.get(inst, ("",))[0]
        output = pins_of.get((inst, "X"), pins_of.get((inst, "Y")))
        chain_cell = master.startswith(CHAIN_CELLS) or SCAN_CLAMP in inst
        if not chain_cell or output is None:
            return False
        if not scan_only(design, output, pins_of, seen):
            return False
    return True


def free_spares(design):
    pins_of = design.pins_of()
    table = {}
    for name, (kind, master, place) in design.spares().items():
        used = False
        for pin in OUTPUTS:
            net = pins_of.get((name, pin))
            if net is not None and not scan_only(design, net, pins_of):
                used = True
        region = "aon" if name.startswith("u_aon.") else "sw"
        table[name] = (kind, master, place, region, used)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("kinds", nargs="*")
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"))
    parser.add_argument("--near-cell")
    parser.add_argument("--region", choices=("aon", "sw"))
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--summary", action="store_true")
    args = parser.parse_intermixed_args()

    design = r21_def.Def(args.def_file, wires=False)
    spares = free_spares(design)
    if not spares:
        sys.exit(f"r21_spares: no spare cell in {args.def_file}")

    if args.summary:
        counts = collections.Counter((region, kind, used) for kind, _, _, region, used in spares.values())
        print(f"{'region':<7} {'kind':<18} {'free':>5} {'used':>5}")
        for region, kind in sorted({(key[0], key[1]) for key in counts}):
            print(f"{region:<7} {kind:<18} {counts[(region, kind, False)]:>5} {counts[(region, kind, True)]:>5}")
        return

    if args.near_cell:
        if args.near_cell not in design.components:
            sys.exit(f"r21_spares: no cell {args.near_cell}")
        place = design.components[args.near_cell][1]
        if place is None:
            sys.exit(f"r21_spares: {args.near_cell} is not placed")
        origin = (place[1] / design.units, place[2] / design.units)
    elif args.near:
        origin = tuple(args.near)
    else:
        sys.exit("r21_spares: give --near X Y or --near-cell NAME")
    if not args.kinds:
        sys.exit("r21_spares: name at least one kind")

    print(f"{'kind':<14} {'cell':<48} {'master':<22} {'x um':>9} {'y um':>9} {'distance':>9}")
    missing = []
    for kind in args.kinds:
        found = []
        for name, (spare_kind, master, place, region, used) in spares.items():
            if spare_kind != kind or used or place is None:
                continue
            if args.region and region != args.region:
                continue
            x, y = place[1] / design.units, place[2] / design.units
            found.append((abs(x - origin[0]) + abs(y - origin[1]), name, master, x, y))
        if not found:
            missing.append(kind)
        for distance, name, master, x, y in sorted(found)[:args.count]:
            print(f"{kind:<14} {name:<48} {master:<22} {x:>9.2f} {y:>9.2f} {distance:>9.1f}")
    if missing:
        sys.exit(f"r21_spares: no free placed spare of kind {', '.join(missing)}")


if __name__ == "__main__":
    main()
