# ------------------------------------------------------------------
# r21_used.py  Spares left out of the 2.1 netlist
# ------------------------------------------------------------------

"""Check that the 2.1 netlist leaves out exactly the spares that the edit list takes.

usage: r21_used.py --edits LIST --layout DEF --base NETLIST --new NETLIST

The base netlist is the synthesized 2.0 one with every spare cell, the new
one the synthesized 2.1 RTL, in which the USED masks of the package drop the
spares that the change takes. A spare is taken when the list moves one of
its pins, or gives a load to its output's net in the layout the list was
written for. A spare that the list uses but the new netlist
keeps would be matched by name against an unused copy in the equivalence
check, and one that the netlist drops but the list leaves unused would be
missing from the reference.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import r21_def  # noqa: E402

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")


def spare_cells(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and r21_def.SPARE_NAME.search(match.group(2)):
                found[match.group(2)] = match.group(1)
    if not found:
        sys.exit(f"r21_used: no spare cell in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--edits", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    _, moves = r21_def.read_edits(args.edits)
    layout = r21_def.Def(args.layout, wires=False)
    used = {pin.rsplit("/", 1)[0] for pin, _, _ in moves}
    targets = {target for _, _, target in moves}
    for net in targets & set(layout.nets):
        for inst, pin in layout.nets[net]:
            if pin in ("Y", "X", "Q"):
                used.add(inst)
    used = {name for name in used if r21_def.SPARE_NAME.search(name)}
    base = spare_cells(args.base)
    new = spare_cells(args.new)

    dropped = set(base) - set(new)
    faults = []
    for name in sorted(used - dropped):
        faults.append(f"used but still in the new netlist: {name}")
    for name in sorted(dropped - used):
        faults.append(f"left out of the new netlist but not used: {name}")
    for name in sorted(set(new) - set(base)):
        faults.append(f"not in the base netlist: {name}")
    for name in sorted(set(base) & set(new)):
        if base[name] != new[name]:
            faults.append(f"{name} is {base[name]} in the base and {new[name]} in the new netlist")

    print(f"r21_used: {len(base)} spares in the base netlist, {len(new)} in the new one, "
          f"{len(used)} used by {args.edits}")
    if faults:
        print("\n".join(faults))
        sys.exit(1)
    print("r21_used: the new netlist leaves out exactly the spares used")


if __name__ == "__main__":
    main()
