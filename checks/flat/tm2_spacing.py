import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

# TopMetal2 drawing in the kit's layer table
TOPMETAL2 = (134, 0)


def fail(message):
    print(f"FAIL tm2 spacing: {message}")
    sys.exit(1)


def load(path, lefs, layer_map):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def"):
        # cells of a DEF have no shapes here, and only TopMetal2 is read
        options.warn_level = 0
        config = options.lefdef_config
        config.lef_files = lefs
        config.map_file = layer_map
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        config.produce_placement_blockages = False
        config.produce_regions = False
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, or a DEF before the GDS exists")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for a DEF")
    parser.add_argument("--layer-map", help="DEF layer to GDS layer map")
    parser.add_argument("--top", default="morwell_det")
    parser.add_argument("--space", type=float, default=5.0)
    parser.add_argument("--width", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    parser.add_argument("--markers", help="write the violations here as a KLayout marker database")
    args = parser.parse_args()

    if not os.path.exists(args.layout):
        fail(f"{args.layout} does not exist")
    layout = load(args.layout, args.lef, args.layer_map)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.layout} has no cell {args.top}")
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        fail(f"{args.layout} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")

    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"{args.layout} has no TopMetal2 shapes in {args.top}")

    # Lines wider than the width survive an opening by half of it; lines of exactly that width vanish.
    half = round(args.width / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # One dbu over the run length, since only a run of over that much counts. Shielding is off, because
    # a wide line's own copy in the second input would shield it from its neighbour. Measuring through a
    # line between two others cannot come under 5 um while TM2.a and TM2.b hold.
    space = round(args.space / dbu)
    run = round(args.run / dbu) + 1
    found = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None, False)

    # two wide lines are measured from each side: keep one marker a place
    places = {}
    for pair in found.each():
        box = pair.bbox()
        places.setdefault((box.left, box.bottom, box.right, box.top), pair)
    pairs = [places[key] for key in sorted(places)]

    print(f"tm2 spacing: {args.layout}, cell {args.top}")
    print(f"  TopMetal2 polygons {metal.count()}, of which wider than {args.width:g} um: {wide.count()}")
    print(f"  rule: {args.space:g} um beside a line wider than {args.width:g} um over a run of more than {args.run:g} um")

    if args.markers:
        database = rdb.ReportDatabase("TM2.bR")
        category = database.create_category("TM2.bR")
        cell = database.create_cell(args.top)
        for pair in pairs:
            database.create_item(cell.rdb_id(), category.rdb_id()).add_value(pair.to_dtype(dbu))
        database.save(args.markers)

    count = len(pairs)
    for number, pair in enumerate(pairs):
        if number == 20:
            print(f"  ... {count - 20} more")
            break
        box = pair.bbox().to_dtype(dbu)
        print(f"  violation at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
              f"space {pair.distance() * dbu:.3f} um")
    if count:
        print(f"FAIL tm2 spacing: {count} violations")
        sys.exit(1)
    print("PASS tm2 spacing: no violation")


if __name__ == "__main__":
    main()
