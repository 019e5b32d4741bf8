#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Placed design held to the floorplan and scan plan
# ------------------------------------------------------------------
"""Usage: check_floorplan.py PLACED.def [flow/config.mk]

Exits 1 and lists every fault found."""

import os
import re
import sys

# West to east on the south edge, each bus from bit 0 up
PIN_ORDER = [
    "rx_samp_data", "rx_samp_valid", "rx_samp_ready",
    "rx_tone_data", "rx_tone_valid", "rx_tone_ready",
    "tx_tone_data", "tx_tone_valid", "tx_tone_ready",
    "tx_samp_data", "tx_samp_valid", "tx_samp_ready",
    "dsp_clk", "dsp_rst_n",
    "hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata",
    "hready", "hrdata", "hreadyout", "hresp",
    "test_mode", "scan_en", "scan_in", "scan_out",
    "pwr_req", "pwr_good",
]

UTILIZATION_TOLERANCE = 2.0    # percentage points either side of the target
ASPECT_TOLERANCE = 0.05        # share of the target ratio
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
# Vertical signal layers, the only ones that reach a south-edge pin
PIN_LAYERS = {"Metal2", "Metal4"}

# Depth beyond the pin halo within which a wrapper's registers stand
REGISTER_REACH = 40.0

# Upright above a rib, mirrored below it (DEF orientations N and FS)
ROW_ORIENTATION = ["FS", "N", "FS", "N"]
# Wing and row of each bank in name order, buffer by buffer
BANK_PLACES = [("west", 1), ("west", 1), ("west", 0), ("west", 0),
               ("east", 1), ("east", 1), ("east", 0), ("east", 0),
               ("west", 3), ("west", 3), ("west", 2), ("west", 2)]


def read_settings(path):
    """Exported settings of a flow configuration, an included file's first."""
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+(\S+)\s*$", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_masters(paths):
    """Size and pin directions of each macro in the LEF files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction.group(1) if direction else "INOUT"
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[unescape(name)] = (master, int(x), int(y), orient)
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            box = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
            pins[unescape(name.group(1))] = (layer.group(1), box)
        else:
            pins[unescape(name.group(1))] = (None, None)
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" in entry:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            blockages.append(tuple(int(v) for v in box.groups()))
    design["blockages"] = blockages

    groups = {}
    for entry in section(text, "GROUPS").split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            groups[words[1]] = {unescape(word) for word in words[2:] if not word.startswith("+")}
    design["groups"] = groups
    return design


def footprint(master, x, y, orient, masters, units):
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, settings, masters):
    """Core size, aspect and utilization against the settings."""
    units = design["units"]
    faults = []
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows))
    site_height = round(masters["sg13g2_inv_1"][1] * units)
    core = core[:3] + (core[3] + site_height,)
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units

    aspect = core_width / core_height
    target_aspect = float(settings["FP_ASPECT"])
    if abs(aspect / target_aspect - 1) > ASPECT_TOLERANCE:
        faults.append("core is %.0f x %.0f um, %.2f:1 against %.2f:1" % (core_width, core_height, aspect, target_aspect))

    area = 0.0
    for master, x, y, orient in design["components"].values():
        width, height, _ = masters[master]
        area += width * height
    utilization = 100 * area / (core_width * core_height)
    target = float(settings["FP_UTILIZATION"])
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append("utilization %.1f%% against %.0f%% +- %.0f" % (utilization, target, UTILIZATION_TOLERANCE))
    outline = {"core": core, "width": core_width, "height": core_height, "aspect": aspect,
               "utilization": utilization}
    return faults, outline


def check_keep_outs(design, settings, masters, macros):
    """No cell within the halo in front of a pin edge, or on a macro, and
    each wrapper's registers in front of its macro's pin edge."""
    units = design["units"]
    components = design["components"]
    faults = []
    halo = round(float(settings["FP_PIN_HALO"]) * units)
    if halo < 40 * units:
        faults.append("pin halo of %.0f um, under 40 um" % (halo / units))
    keep_outs = []
    for name in macros:
        master, x, y, orient = components[name]
        box = footprint(master, x, y, orient, masters, units)
        keep_outs.append((name, box))
        if orient == "N":
            keep_outs.append((name + " pin halo", (box[0], box[1] - halo, box[2], box[1])))
        else:
            keep_outs.append((name + " pin halo", (box[0], box[3], box[2], box[3] + halo)))
    macro_masters = {components[name][0] for name in macros}
    intruders = {}
    for name, (master, x, y, orient) in components.items():
        if master in macro_masters:
            continue
        cell = footprint(master, x, y, orient, masters, units)
        for zone, box in keep_outs:
            if overlaps(cell, box):
                intruders.setdefault(zone, []).append(name)
    for zone, names in sorted(intruders.items()):
        faults.append("%d cells inside %s, such as %s" % (len(names), zone, names[0]))

    reach = halo + round(REGISTER_REACH * units)
    for name in macros:
        prefix = name[:-len("u_macro")]
        master, x, y, orient = components[name]
        box = footprint(master, x, y, orient, masters, units)
        if orient == "N":
            zone = (box[0], box[1] - reach, box[2], box[1])
        else:
            zone = (box[0], box[3], box[2], box[3] + reach)
        registers = [flop for flop, c in components.items()
                     if flop.startswith(prefix) and c[0].startswith(("sg13g2_sdf", "sg13g2_df"))]
        strays = [flop for flop in registers
                  if not overlaps(footprint(components[flop][0], *components[flop][1:], masters, units), zone)]
        if not registers:
            faults.append("no registers found for %s" % name)
        elif strays:
            faults.append("%d of %d registers of %s stand away from its pin edge, such as %s"
                          % (len(strays), len(registers), prefix.rstrip("."), strays[0]))
    return faults


def check_pins(design):
    """Each pin on the south edge, on a vertical layer, in the order."""
    faults = []
    die = design["die"]
    placed = []
    for name, (layer, box) in design["pins"].items():
        match = re.match(r"^([a-z_]+)(?:\[(\d+)\])?$", name)
        if not match or match.group(1) not in PIN_ORDER:
            faults.append("pin %s has no place in the order" % name)
            continue
        if box is None or box[1] != die[1] or box[0] < die[0] or box[2] > die[2] or box[3] > die[3]:
            faults.append("pin %s is not on the south edge inside the die" % name)
            continue
        if layer not in PIN_LAYERS:
            faults.append("pin %s is on %s" % (name, layer))
        key = (PIN_ORDER.index(match.group(1)), int(match.group(2) or 0))
        placed.append(((box[0] + box[2]) // 2, key, name))
    placed.sort()
    for (x_a, key_a, name_a), (x_b, key_b, name_b) in zip(placed, placed[1:]):
        if key_a >= key_b:
            faults.append("pin %s lies west of %s, against the order" % (name_a, name_b))
    return faults, placed


def check_chains(design, settings, masters):
    """Chain count, each within one domain and ending at its own port,
    and every scan flop on a chain."""
    faults = []
    chains = trace_chains(design, masters)
    scan_flops = {name for name, c in design["components"].items() if c[0].startswith("sg13g2_sdf")}
    aon = design["groups"].get("AON", set())
    chained = set()
    if len(chains) != int(settings["SCAN_CHAINS"]):
        faults.append("%d scan chains, against %s" % (len(chains), settings["SCAN_CHAINS"]))
    for index, (flops, end) in sorted(chains.items()):
        domains = {"AON" if flop in aon else "SW" for flop in flops}
        if len(domains) != 1:
            faults.append("scan chain %d crosses the domains" % index)
        if end != "scan_out[%d]" % index:
            faults.append("scan chain %d ends at %s" % (index, end))
        chained.update(flops)
    if scan_flops - chained:
        faults.append("%d scan flops on no chain, such as %s"
                      % (len(scan_flops - chained), sorted(scan_flops - chained)[0]))
    return faults, chains


def check_layers(design, settings):
    """Signals on Metal1 to Metal5 only."""
    faults = []
    for variable in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(variable) not in SIGNAL_LAYERS:
            faults.append("%s is %s" % (variable, settings.get(variable)))
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        faults.append("signals are not allowed up to Metal5")
    if design["wire_layers"] - SIGNAL_LAYERS:
        faults.append("signal wires on %s" % ", ".join(sorted(design["wire_layers"] - SIGNAL_LAYERS)))
    return faults


def read_inputs(placed_def, config):
    """Settings, cell and macro views, and the placed design."""
    settings = read_settings(config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = read_lef_masters([os.path.join(platform, "sg13g2_stdcell.lef"),
                                os.path.join(sram, settings["BANK_MACRO"] + ".lef"),
                                os.path.join(sram, settings["TABLE_MACRO"] + ".lef")])
    return settings, masters, read_def(placed_def)


def report(outline, placed, chains, faults):
    print("utilization %.1f%%, core %.0f x %.0f um (%.2f:1), %d pins, %d scan chains of %s flops"
          % (outline["utilization"], outline["width"], outline["height"], outline["aspect"], len(placed),
             len(chains), "/".join(str(len(chains[k][0])) for k in sorted(chains))))
    for fault in faults:
        print("FAULT:", fault)
    if faults:
        sys.exit(1)
    print("floorplan and scan targets met")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    settings, masters, design = read_inputs(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else "flow/config.mk")
    units = design["units"]
    components = design["components"]
    bank_macro = settings["BANK_MACRO"]
    table_macro = settings["TABLE_MACRO"]

    faults, outline = check_outline(design, settings, masters)
    core = outline["core"]

    # ==============================================================
    # Macros: rows and orientation
    # ==============================================================

    banks = sorted((name for name, c in components.items() if c[0] == bank_macro), key=natural_key)
    tables = sorted((name for name, c in components.items() if c[0] == table_macro), key=natural_key)
    if len(banks) != 12 or len(tables) != 3:
        faults.append("%d banks and %d tables, against 12 and 3" % (len(banks), len(tables)))
    else:
        row_y = sorted({components[name][2] for name in banks})
        center = (core[0] + core[2]) / 2
        for name, (wing, row) in zip(banks, BANK_PLACES):
            _, x, y, orient = components[name]
            side = "west" if x < center else "east"
            if len(row_y) != 4 or y != row_y[row] or side != wing or orient != ROW_ORIENTATION[row]:
                faults.append("%s at (%.1f, %.1f) %s, planned in row %d of the %s wing, %s"
                              % (name, x / units, y / units, orient, row, wing, ROW_ORIENTATION[row]))
        for name in tables:
            _, x, y, orient = components[name]
            if len(row_y) == 4 and (y != row_y[3] or x < center or orient != "N"):
                faults.append("%s at (%.1f, %.1f) %s, planned upright in the east wing's top row"
                              % (name, x / units, y / units, orient))

    faults += check_keep_outs(design, settings, masters, banks + tables)
    pin_faults, placed = check_pins(design)
    chain_faults, chains = check_chains(design, settings, masters)
    faults += pin_faults + chain_faults + check_layers(design, settings)
    report(outline, placed, chains, faults)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def trace_chains(design, masters):
    """Follow each scan_in port to the scan_out port that ends its chain.

    Between two flops a chain may pass buffers, inverter pairs and delay
    cells that repair adds, and before a scan output also the clamp."""
    components = design["components"]
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net

    def output_net(inst):
        for pin, direction in masters[components[inst][0]][2].items():
            if direction == "OUTPUT" and pin != "Q_N" and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def passes(inst):
        master = components[inst][0]
        return master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) or "clamp" in inst

    def next_step(net):
        """The next flop, or the scan output reached, behind this net."""
        frontier = [net]
        seen = set()
        while frontier:
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            return None, pin
                    elif pin == "SCD":
                        return inst, None
                    elif passes(inst) and masters[components[inst][0]][2].get(pin) == "INPUT":
                        following.append(output_net(inst))
            frontier = [n for n in following if n is not None]
        return None, None

    chains = {}
    for port in design["pins"]:
        match = re.match(r"^scan_in\[(\d+)\]$", port)
        if not match:
            continue
        flops = []
        flop, end = next_step(net_of.get(("PIN", port)))
        while flop is not None and flop not in flops:
            flops.append(flop)
            flop, end = next_step(output_net(flop))
        chains[int(match.group(1))] = (flops, end)
    return chains


if __name__ == "__main__":
    main()
