# ------------------------------------------------------------------
# eco_record.py  Record of the functional ECO against release 1.0
# ------------------------------------------------------------------

"""Record of the ECO's final layout against the 1.0 start, with its slack.

usage: eco_record.py --start START.def --final FINAL.def --reports FOLDER
                     --summary SUMMARY.txt [--out RECORD.txt]

Exits 1 where a start cell moved or changed its cell, where a cell's power
pin is not on its region's supply, or where a figure is missing.
"""

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
POWER_PINS = {"VDD"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Cells {name: (master, x, y, orient)}, wiring {net: text}, power {cell: net}, AON strip"""
    cells = {}
    wiring = {}
    power = {}
    strip = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "REGIONS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "REGIONS":
                if words[:2] == ["-", "AON"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    strip = tuple(numbers[:4])
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split()
            if head[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if place and not FILL.match(head[2]):
                    cells[plain(head[1])] = (head[2], int(place[1]), int(place[2]), place[3])
            elif "+ USE POWER" in text:
                # Supply pins of cells under dont_touch stand among the
                # ordinary nets
                for cell, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if pin in POWER_PINS:
                        power[plain(cell)] = head[1]
            elif section == "NETS":
                routed = text.find("+ ROUTED")
                wiring[plain(head[1])] = text[routed:].split() if routed >= 0 else []
    if strip is None:
        raise SystemExit(f"eco_record: {path} has no AON region")
    return cells, wiring, power, strip


def read_timing(path):
    rows = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            words = line.split()
            if len(words) == 7:
                rows[words[1]] = dict(zip(("setup", "hold", "recovery", "removal", "limits"), words[2:]))
    if not rows:
        raise SystemExit(f"eco_record: no scene in {path}")
    return rows


def read_pairs(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S.*?)\s{2,}(-?\d+)$", line.strip())
            if match:
                figures.setdefault(match[1].strip(), int(match[2]))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    start, start_wiring, _, _ = read_def(args.start)
    final, final_wiring, power, strip = read_def(args.final)

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
    rerouted = sorted(net for net in set(start_wiring) | set(final_wiring)
                      if start_wiring.get(net) != final_wiring.get(net))

    faults = []
    x0, y0, x1, y1 = strip
    wrong_supply = []
    for name, (master, x, y, orient) in sorted(final.items()):
        if name not in power:
            continue
        inside = y0 <= y < y1
        wanted = "VDD_AON" if inside else "VDD_SW"
        if power[name] != wanted:
            wrong_supply.append(f"{name} on {power[name]}, placed in {'AON' if inside else 'SW'}")
    unpowered = [name for name in final if name not in power and not final[name][0].startswith("RM_")]

    timing = {stage: read_timing(f"{args.reports}/eco_timing_{stage}.txt")
              for stage in ("start", "import", "final")}
    imported = read_pairs(f"{args.reports}/eco_import.txt")
    repaired = read_pairs(f"{args.reports}/eco_repair.txt")
    logic = read_pairs(args.summary)

    lines = ["Functional ECO on the 1.0 layout", ""]
    lines.append("Edits, from the logical difference and the layout stages:")
    lines.append("")
    for label, figures, key in (
            ("Registers added", logic, "Registers added"),
            ("Registers removed", logic, "Registers removed"),
            ("Registers with a changed input", logic, "Registers with a changed input"),
            ("Outputs with a changed cone", logic, "Outputs with a changed cone"),
            ("Gates added by the import", logic, "Gates added"),
            ("Tree buffers and ties added", imported, "of these tree cells"),
            ("New flops stitched into chains", imported, "New flops stitched"),
            ("Cells added by the repair", repaired, "Repair cells added"),
            ("Cells the repair had shifted, put back", repaired, "Cells put back after repair")):
        if key not in figures:
            faults.append(f"no figure '{key}'")
            continue
        lines.append(f"  {label:<40} {figures[key]:7d}")

    lines += ["", "Layout against the 1.0 start, from the two DEFs:", ""]
    for label, items in (("Cells added", added), ("Cells removed", removed), ("Cells resized", resized),
                         ("Cells moved", moved), ("Nets rerouted", rerouted),
                         ("Cells on the wrong supply", wrong_supply), ("Cells without a supply", unpowered)):
        lines.append(f"  {label:<40} {len(items):7d}")

    lines += ["", "Worst slack in ns, before (1.0), after the import and after the repair:", ""]
    lines.append(f"  {'':<14} {'Setup':^26}   {'Hold':^26}")
    lines.append(f"  {'Scene':<14} " + " ".join(f"{stage:>8}" for stage in ("1.0", "import", "repair")) + "   "
                 + " ".join(f"{stage:>8}" for stage in ("1.0", "import", "repair")) + f"   {'Limits':>6}")
    for scene in timing["start"]:
        row = [timing[stage].get(scene) for stage in ("start", "import", "final")]
        if None in row:
            faults.append(f"scene {scene} is missing from a stage")
            continue
        lines.append(f"  {scene:<14} " + " ".join(f"{item['setup']:>8}" for item in row) + "   "
                     + " ".join(f"{item['hold']:>8}" for item in row) + f"   {row[2]['limits']:>6}")

    for label, items in (("Cells removed", removed), ("Cells resized", resized), ("Cells moved", moved),
                         ("Cells on the wrong supply", wrong_supply), ("Cells without a supply", unpowered)):
        if items:
            lines += ["", label + ":"] + [f"  {item}" for item in items]

    if moved:
        faults.append(f"{len(moved)} start cells moved")
    if resized:
        faults.append(f"{len(resized)} start cells changed their cell")
    if wrong_supply:
        faults.append(f"{len(wrong_supply)} cells on the wrong supply")
    if unpowered:
        faults.append(f"{len(unpowered)} cells without a supply")
    lines += [""] + [f"FAIL: {fault}" for fault in faults]
    lines.append("ECO RECORD FAIL" if faults else "ECO RECORD PASS")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
