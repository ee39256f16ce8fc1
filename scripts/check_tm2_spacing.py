#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (the kit's TM2.bR) on a GDS or a DEF."""

import argparse
import os
import sys

import klayout.db as db

# TM2.bR as the specification states it
WIDTH_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def load(path, lefs, layer_map):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def") or path.endswith(".def.gz"):
        if not layer_map:
            fail("a DEF needs --map (the kit's sg13g2.map)")
        config = options.lefdef_config
        config.map_file = layer_map
        config.lef_files = lefs
        config.read_lef_with_def = False
        options.lefdef_config = config
    else:
        # Only the two layers are read, which keeps a full chip's GDS small
        layers = db.LayerMap()
        for number, (layer, datatype) in enumerate((TOPMETAL2, INDUCTOR)):
            layers.map(db.LayerInfo(layer, datatype), number)
        options.layer_map = layers
        options.create_other_layers = False
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS, OASIS or DEF of the level")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF (repeat)")
    parser.add_argument("--map", help="the kit's layer map, for a DEF")
    parser.add_argument("--list", type=int, default=20, help="violations printed")
    args = parser.parse_args()

    for path in [args.layout] + args.lef + ([args.map] if args.map else []):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    layout = load(args.layout, args.lef, args.map)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.layout}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.layout}; name one with --top")
        top = tops[0]

    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region(*TOPMETAL2)
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")

    # Wide parts
    # Sizing down by half the width and back up keeps only what is wider than the limit, so a
    # line of exactly 5 um is not wide, as in the kit's own deck. Inductors are left out as there.
    dbu = layout.dbu
    half = round(WIDTH_UM / 2 / dbu)
    lines = metal - region(*INDUCTOR)
    wide = lines.sized(-half).sized(half)
    print(f"{top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDTH_UM:g} um")

    # Shielding is off, because the wide parts coincide with their own lines and would shield
    # every neighbour from them.
    def long_runs(distance_um):
        return metal.separation_check(
            wide, round(distance_um / dbu),
            whole_edges=False,
            metrics=db.Region.Euclidian,
            min_projection=round(RUN_UM / dbu) + 1,
            max_projection=None,
            shielded=False)

    # Closest long run, for the record
    nearby = long_runs(4 * SPACE_UM)
    closest = min((pair.distance() * dbu for pair in nearby.each()), default=None)
    if closest is None:
        print(f"no wide line runs beside another for over {RUN_UM:g} um within {4 * SPACE_UM:g} um")
    else:
        print(f"closest run over {RUN_UM:g} um beside a wide line: {closest:.3f} um")

    # A pair of wide lines is found from both sides, so places are counted once
    places = {}
    for pair in long_runs(SPACE_UM).each():
        places.setdefault(pair.bbox().to_s(), pair)
    count = len(places)
    for pair in sorted(places.values(), key=lambda pair: pair.distance())[:args.list]:
        box = pair.bbox()
        print(f"  {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
              f" - ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if count:
        fail(f"{count} place{'' if count == 1 else 's'} where TopMetal2 beside a line wider than {WIDTH_UM:g} um is closer than "
             f"{SPACE_UM:g} um over more than {RUN_UM:g} um")
    print("PASS: TM2.bR holds")


if __name__ == "__main__":
    main()
