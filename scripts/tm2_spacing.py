#!/usr/bin/env python3
# ------------------------------------------------------------------
# tm2_spacing.py  TopMetal2 spacing beside wide lines (TM2.bR)
# ------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def load(arguments):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if arguments.layout.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = arguments.lef
        config.map_file = arguments.map
        config.read_lef_with_def = False
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_cell_outlines = False
        config.produce_regions = False
        options.lefdef_config = config
    layout.read(arguments.layout, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final GDS, or DEF read with --lef and --map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", help="layer map of the DEF's layers")
    parser.add_argument("--top", help="top cell, when the file holds several")
    arguments = parser.parse_args()
    if arguments.layout.endswith(".def") and not (arguments.lef and arguments.map):
        parser.error("a DEF needs --lef and --map")

    layout = load(arguments)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        print("FAIL no top cell")
        return 1
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        print(f"FAIL no TopMetal2 ({TOP_METAL2[0]}/{TOP_METAL2[1]}) in {arguments.layout}")
        return 1

    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()

    # Opening by half the width leaves the parts wider than 5 um; a line of
    # exactly 5 um vanishes, since the rule asks for wider
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges() & metal.edges()

    # Spacing under 5 um over a run of more than 50 um, kept where one side
    # of the pair lies on a wide part
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Region.Projection, None,
                              int(round(RUN_UM / dbu)) + 1, None)
    violations = []
    for pair in pairs.each():
        sides = db.Edges([pair.first, pair.second])
        if not (sides & wide_edges).is_empty():
            violations.append(pair)

    print(f"TopMetal2 shapes            {metal.count():>8}")
    print(f"parts wider than {WIDE_UM:g} um      {wide.count():>8}")
    print(f"pairs under {SPACE_UM:g} um over {RUN_UM:g} um {pairs.count():>6}")
    print(f"TM2.bR violations           {len(violations):>8}")
    for pair in violations[:20]:
        box = pair.bbox()
        print(f"  space {pair.distance() * dbu:.3f} um at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f})"
              f" ({box.right * dbu:.1f}, {box.top * dbu:.1f})")
    if violations:
        print("FAIL TopMetal2 spacing")
        return 1
    print("PASS TopMetal2 spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
