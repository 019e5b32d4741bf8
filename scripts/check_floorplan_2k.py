#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan_2k.py  Placed 2K design held to its floorplan
# ------------------------------------------------------------------
"""Usage: check_floorplan_2k.py PLACED.def flow/fft2k/config.mk

Exits 1 and lists every fault found."""

import math
import re
import sys

import check_floorplan as full

PIN_PITCH = 2.88


def strip_top(text):
    """Upper edge of the AON region, in database units."""
    match = re.search(r"^\s*-\s+AON\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M)
    return int(match.group(1)) if match else None


# Supply taps on TopMetal2 by net and die edge
SUPPLY_TAPS = {
    "VDD_SW": {"north": 2, "east": 2, "west": 2},
    "VDD_AON": {"south": 4},
    "VSS": {"north": 2, "east": 1, "west": 1, "south": 2},
}


def check_supply_taps(text, die):
    """Each supply pin's ports on TopMetal2, on the edges and in the
    numbers of the full part."""
    faults = []
    pins = full.section(text, "PINS")
    for name, wanted in SUPPLY_TAPS.items():
        entry = re.search(r"^\s*-\s+%s\s+\+\s+NET.*?;" % name, pins, re.S | re.M)
        if not entry:
            faults.append("no supply pin %s" % name)
            continue
        found = {}
        for layer, low, high, place in re.findall(r"\+ LAYER (\S+) \( (-?\d+ -?\d+) \) \( (-?\d+ -?\d+) \)\s*"
                                                  r"\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", entry.group(0)):
            x, y = (int(v) for v in place.split())
            x0, y0 = (int(v) for v in low.split())
            x1, y1 = (int(v) for v in high.split())
            box = (x + x0, y + y0, x + x1, y + y1)
            edges = [edge for edge, touched in (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
                                                ("east", box[2] >= die[2]), ("north", box[3] >= die[3])) if touched]
            if layer != "TopMetal2" or len(edges) != 1:
                faults.append("%s has a port on %s touching %s" % (name, layer, " and ".join(edges) or "no edge"))
                continue
            found[edges[0]] = found.get(edges[0], 0) + 1
        if found != wanted:
            faults.append("%s taps by edge %s, against %s" % (name, found, wanted))
    return faults


def check_macros(design, settings, masters, top_of_strip):
    """Flanks, pairs, channels, foot gap and the twiddle row."""
    units = design["units"]
    components = design["components"]
    faults = []
    figures = {}
    banks = sorted((name for name, c in components.items() if c[0] == settings["BANK_MACRO"]),
                   key=full.natural_key)
    tables = sorted((name for name, c in components.items() if c[0] == settings["TABLE_MACRO"]),
                    key=full.natural_key)
    if len(banks) != 12 or len(tables) != 3:
        faults.append("%d banks and %d tables, against 12 and 3" % (len(banks), len(tables)))
        return faults, figures, banks + tables

    bank_height = round(masters[settings["BANK_MACRO"]][1] * units)
    row_height = round(masters["sg13g2_inv_1"][1] * units)
    rows = sorted({components[name][2] for name in banks})
    columns = sorted({components[name][1] for name in banks})
    die_center = (design["die"][0] + design["die"][2]) / 2
    if len(rows) != 6 or len(columns) != 2:
        faults.append("banks stand in %d rows and %d columns, against 6 and 2" % (len(rows), len(columns)))
        return faults, figures, banks + tables

    # Buffer b: banks 0 and 1 west, 2 and 3 east; the even bank upright
    # above channel b, the odd one mirrored below it
    for index, name in enumerate(banks):
        buffer, bank = divmod(index, 4)
        upper = bank % 2 == 0
        row = 2 * buffer + (1 if upper else 0)
        column = 0 if bank < 2 else 1
        orient = "N" if upper else "FS"
        _, x, y, actual = components[name]
        if y != rows[row] or x != columns[column] or actual != orient:
            faults.append("%s at (%.1f, %.1f) %s, planned in row %d of the %s flank, %s"
                          % (name, x / units, y / units, actual, row, ("west", "east")[column], orient))
    if not columns[0] < die_center < columns[1]:
        faults.append("the bank columns do not stand on both sides of the die's centre")

    # Channels in whole rows of at least FP_CHANNEL_HEIGHT, and the foot
    # gap above the strip
    least = math.ceil(float(settings["FP_CHANNEL_HEIGHT"]) * units / row_height) * row_height
    channels = [rows[2 * b + 1] - (rows[2 * b] + bank_height) for b in range(3)]
    for buffer, height in enumerate(channels):
        if height < least:
            faults.append("channel %d is %.1f um high, under %.1f um" % (buffer, height / units, least / units))
    figures["channels"] = [height / units for height in channels]
    if top_of_strip is None:
        faults.append("no AON region in the DEF")
    else:
        foot = rows[0] - top_of_strip
        figures["foot"] = foot / units
        if foot < float(settings["FP_FOOT_GAP"]) * units:
            faults.append("foot gap of %.1f um, under %s um" % (foot / units, settings["FP_FOOT_GAP"]))

    # Tables upright on the top row, in the field, west to east in order
    field = (columns[0] + round(masters[settings["BANK_MACRO"]][0] * units), columns[1])
    previous = None
    for name in tables:
        _, x, y, orient = components[name]
        width = round(masters[settings["TABLE_MACRO"]][0] * units)
        if y != rows[5] or orient != "N" or x < field[0] or x + width > field[1] or (previous and x <= previous):
            faults.append("%s at (%.1f, %.1f) %s, planned upright in the field's top row"
                          % (name, x / units, y / units, orient))
        previous = x
    figures["field"] = (field[1] - field[0]) / units
    return faults, figures, banks + tables


def check_pin_band(design, placed, field):
    """Pitch of the band and its centre against the die's."""
    faults = []
    units = design["units"]
    pitch = round(PIN_PITCH * units)
    gaps = {b[0] - a[0] for a, b in zip(placed, placed[1:])}
    if gaps != {pitch}:
        faults.append("pins stand %s um apart, against %.2f um"
                      % ("/".join("%.2f" % (gap / units) for gap in sorted(gaps)), PIN_PITCH))
    if not placed:
        return faults, 0
    center = (placed[0][0] + placed[-1][0]) / 2
    die_center = (design["die"][0] + design["die"][2]) / 2
    if abs(center - die_center) > pitch:
        faults.append("the pin band is centred at x %.1f um, the die at %.1f um" % (center / units, die_center / units))
    outside = sum(1 for x, _, _ in placed if abs(x - die_center) > field * units / 2)
    return faults, outside


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    settings, masters, design = full.read_inputs(sys.argv[1], sys.argv[2])
    units = design["units"]

    faults, outline = full.check_outline(design, settings, masters)
    die_area = (design["die"][2] - design["die"][0]) * (design["die"][3] - design["die"][1]) / units ** 2
    if die_area > float(settings["FP_DIE_LIMIT"]):
        faults.append("die of %.0f um2, over %s um2" % (die_area, settings["FP_DIE_LIMIT"]))

    text = open(sys.argv[1]).read()
    macro_faults, figures, macros = check_macros(design, settings, masters, strip_top(text))
    faults += check_supply_taps(text, design["die"])
    faults += macro_faults
    faults += full.check_keep_outs(design, settings, masters, macros)
    pin_faults, placed = full.check_pins(design)
    band_faults, outside = check_pin_band(design, placed, figures.get("field", 0))
    chain_faults, chains = full.check_chains(design, settings, masters)
    faults += pin_faults + band_faults + chain_faults + full.check_layers(design, settings)

    print("die %.0f um2, channels %s um, foot gap %.1f um, field %.1f um, %d pins outside the field"
          % (die_area, " / ".join("%.1f" % h for h in figures.get("channels", [])), figures.get("foot", 0),
             figures.get("field", 0), outside))
    full.report(outline, placed, chains, faults)


if __name__ == "__main__":
    main()
