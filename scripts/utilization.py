#!/usr/bin/env python3
# ------------------------------------------------------------------
# utilization.py  Cell utilization of the AON strip and SW regions
# ------------------------------------------------------------------

"""Usage: utilization.py FINAL.def [--lef LEF ...]

Regions follow from the macros and the AON fence of the DEF: the AON
strip, the spine between the two wings' inner macro columns, and in
each wing the ribs, the bands between macro rows that are taller
than a side gap. Utilization is the standard-cell area, fill aside,
over the row area that no hard placement blockage covers, over the
region and in its most crowded square of two by two bins of BIN um.

With --flanks the banks stand in one column at each edge of the core,
and the field between the columns and the channels between their
pairs take the place of the spine and the ribs.

A routed DEF also gives the use of each rib's mouth: the signal wires
that cross the spine's edge within the rib, against the tracks of
the horizontal layers there, over the whole rib and in its most
crowded stretch of WINDOW um.
"""

import argparse
import os
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
SPARE = re.compile(r"^(u_sw|u_aon)\.g_spare\\?\[\d+\\?\]\.u_spare\.")
NARROW_BAND = 60.0
# Reach from the core's edge of a flank's macros, with --flanks
FLANK_REACH = 50.0
BIN = 50.0
HORIZONTAL = ("Metal3", "Metal5")
WINDOW = 20.0
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROW_HEIGHT = [3.78]


class DefError(Exception):
    pass


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, name + ".lef") for name in
             ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist")]
    return lefs


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path, sizes):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    cells = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise DefError("no LEF size for %s" % master)
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        cells.append((name, master, float(x) / units, float(y) / units, width, height))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        x0 = float(x) / units
        rows.append((x0, float(y) / units, x0 + int(count) * float(step) / units, site))

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry or "PARTIAL" in entry:
            continue
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            blockages.append(tuple(float(value) / units for value in box))

    strip = None
    for entry in section(text, "REGIONS").split(";"):
        match = re.search(r"-\s+AON\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if match:
            strip = tuple(float(value) / units for value in match.groups())
    if strip is None:
        raise DefError("%s has no AON region" % path)

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))
    return cells, rows, blockages, strip, core


def mouth_crossings(path, cuts):
    """Horizontal wire segments across each cut {name: (x, y0, y1)}, by layer"""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    steps = {}
    for match in re.finditer(r"^TRACKS Y \S+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
        steps[match.group(2)] = float(match.group(1)) / units
    counts = dict((name, dict((layer, []) for layer in HORIZONTAL)) for name in cuts)
    routed = 0
    for line in section(text, "NETS").splitlines():
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
        if not match or "RECT" in match.group(2):
            continue
        layer = match.group(1)
        points = []
        x = y = None
        for px, py in POINT.findall(match.group(2)):
            x = x if px == "*" else float(px) / units
            y = y if py == "*" else float(py) / units
            points.append((x, y))
        routed += 1
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ay != by or layer not in HORIZONTAL:
                continue
            for name, (cut_x, low, high) in cuts.items():
                if min(ax, bx) < cut_x < max(ax, bx) and low <= ay <= high:
                    counts[name][layer].append(ay)
    return counts, steps, routed


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def free_length(row, box, blockages):
    x0, y, x1, site = row
    row_top = y + ROW_HEIGHT[0]
    if y < box[1] or row_top > box[3] + 0.01:
        return 0.0
    left, right = max(x0, box[0]), min(x1, box[2])
    if right <= left:
        return 0.0
    cuts = sorted((max(left, b[0]), min(right, b[2])) for b in blockages
                  if b[1] < row_top and y < b[3] and b[0] < right and left < b[2])
    length = right - left
    reach = left
    for start, end in cuts:
        start = max(start, reach)
        if end > start:
            length -= end - start
            reach = end
    return length


def densest(box, cells, rows, blockages):
    """Highest utilization of any two by two bins of the region"""
    columns = max(1, int(-(-(box[2] - box[0]) // BIN)))
    lines = max(1, int(-(-(box[3] - box[1]) // BIN)))
    used = [[0.0] * lines for _ in range(columns)]
    free = [[0.0] * lines for _ in range(columns)]
    for name, master, x, y, width, height in cells:
        if height > 50.0 or FILL.match(master):
            continue
        i = int((x + width / 2 - box[0]) // BIN)
        j = int((y + height / 2 - box[1]) // BIN)
        if 0 <= i < columns and 0 <= j < lines:
            used[i][j] += width * height
    for row in rows:
        j = int((row[1] + ROW_HEIGHT[0] / 2 - box[1]) // BIN)
        if not 0 <= j < lines:
            continue
        for i in range(columns):
            part = (box[0] + i * BIN, row[1], box[0] + (i + 1) * BIN, row[1] + ROW_HEIGHT[0])
            free[i][j] += free_length(row, part, blockages) * ROW_HEIGHT[0]
    best = 0.0
    for i in range(max(1, columns - 1)):
        for j in range(max(1, lines - 1)):
            area = sum(free[a][b] for a in range(i, min(i + 2, columns)) for b in range(j, min(j + 2, lines)))
            cell = sum(used[a][b] for a in range(i, min(i + 2, columns)) for b in range(j, min(j + 2, lines)))
            if area > 0.25 * (2 * BIN) ** 2:
                best = max(best, 100.0 * cell / area)
    return best


def regions(cells, strip, core, flanks=False):
    macros = [(x, y, x + w, y + h) for name, master, x, y, w, h in cells if h > 50.0]
    if not macros:
        raise DefError("no macros found")
    middle = (core[0] + core[2]) / 2
    if flanks:
        west = [box for box in macros if box[0] - core[0] < FLANK_REACH]
        east = [box for box in macros if core[2] - box[2] < FLANK_REACH]
    else:
        west = [box for box in macros if box[2] <= middle]
        east = [box for box in macros if box[0] >= middle]
    spine = (max(box[2] for box in west), strip[3], min(box[0] for box in east), core[3] + 10.0)
    found = [("AON strip", strip),
             ("AON west", (strip[0], strip[1], spine[0], strip[3])),
             ("AON middle", (spine[0], strip[1], spine[2], strip[3])),
             ("AON east", (spine[2], strip[1], strip[2], strip[3])),
             ("field" if flanks else "spine", spine)]
    for wing, boxes, x0, x1 in (("west", west, core[0], spine[0]), ("east", east, spine[2], core[2] + 10.0)):
        rows = sorted(set((box[1], box[3]) for box in boxes))
        bands = []
        for (low, top), (bottom, _) in zip(rows, rows[1:]):
            if bottom - top > NARROW_BAND:
                bands.append((x0, top, x1, bottom))
        for letter, band in zip("ABC", bands):
            found.append(("%s %s %s" % ("channel" if flanks else "rib", "ABC".index(letter) if flanks else letter,
                                        wing), band))
    return found


def main():
    parser = argparse.ArgumentParser(description="Cell utilization of the AON strip and SW regions")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--flanks", action="store_true",
                        help="the banks stand in one column at each edge, around channels, and the field between them")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef or default_lefs())
        cells, rows, blockages, strip, core = read_def(arguments.def_file, sizes)
        areas = regions(cells, strip, core, arguments.flanks)
    except (DefError, OSError) as error:
        print("utilization: %s" % error, file=sys.stderr)
        return 1

    row_height = sizes[next(master for name, master, x, y, w, h in cells if master.startswith("sg13g2_"))][1]
    ROW_HEIGHT[0] = row_height
    print("Utilization of %s" % os.path.basename(arguments.def_file))
    print()
    name_width = max([12] + [len(name) for name, box in areas])
    print("%-*s %-32s %6s %12s %12s %12s %7s %8s" % (name_width, "Region", "Box (um)", "Cells", "Cells (um2)",
                                                       "Spares (um2)", "Rows (um2)", "Util.", "Densest"))
    total_cells = total_rows = 0.0
    for name, box in areas + [("core", (core[0], core[1], core[2], core[3] + row_height))]:
        free = sum(free_length(row, box, blockages) * row_height for row in rows)
        count = 0
        used = spare = 0.0
        for cell_name, master, x, y, width, height in cells:
            if height > 50.0 or FILL.match(master):
                continue
            center = (x + width / 2, y + height / 2)
            if box[0] <= center[0] < box[2] and box[1] <= center[1] < box[3]:
                count += 1
                used += width * height
                if SPARE.match(cell_name):
                    spare += width * height
        box_text = "%.0f,%.0f to %.0f,%.0f" % box
        utilization = 100.0 * used / free if free > 0 else 0.0
        print("%-*s %-32s %6d %12.0f %12.0f %12.0f %6.1f%% %7.1f%%"
              % (name_width, name, box_text, count, used, spare, free, utilization,
                 densest(box, cells, rows, blockages)))
    spine = areas[4][1]
    cuts = {}
    for name, box in areas:
        if name.startswith(("rib", "channel")):
            cuts[name] = (spine[0] if name.endswith("west") else spine[2], box[1], box[3])
    counts, steps, routed = mouth_crossings(arguments.def_file, cuts)
    if routed:
        print()
        print("%-*s %-22s %-22s %s" % (name_width, "Channel mouth" if arguments.flanks else "Rib mouth",
                                       "Metal3 crossings", "Metal5 crossings",
                                       "Most crowded %.0f um" % WINDOW))
        for name in sorted(cuts):
            x, low, high = cuts[name]
            fields = []
            crowded = 0.0
            for layer in HORIZONTAL:
                ys = sorted(counts[name][layer])
                tracks = int((high - low) / steps[layer])
                fields.append("%d of %d (%.0f%%)" % (len(ys), tracks, 100.0 * len(ys) / tracks))
                first = 0
                for last in range(len(ys)):
                    while ys[last] - ys[first] > WINDOW:
                        first += 1
                    crowded = max(crowded, (last - first + 1) / (WINDOW / steps[layer]))
            print("%-*s %-22s %-22s %.0f%% of one layer's tracks" % (name_width, name, fields[0], fields[1],
                                                                     100.0 * crowded))

    macro_area = sum(w * h for name, master, x, y, w, h in cells if h > 50.0)
    cell_area = sum(w * h for name, master, x, y, w, h in cells if h <= 50.0 and not FILL.match(master))
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    print()
    print("Cells and macros over the core: %.1f%% (%.0f + %.0f um2 of %.0f um2)"
          % (100.0 * (cell_area + macro_area) / core_area, cell_area, macro_area, core_area))
    return 0


if __name__ == "__main__":
    sys.exit(main())
