"""Picture of a level's spare cells and registers over its macros and partitions.

usage: MAP_LEFS="LEF ..." spare_map.py DEF PNG REACH_UM

DEF is the final DEF of the level and MAP_LEFS the LEFs that size its cells, macros and partitions.
Registers are drawn light blue, spare cells red, and a circle of REACH_UM around each cluster's centre.
"""

import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from congestion_map import macro_sizes, read_def


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) \S+", section):
        yield name, master, float(x) / units, float(y) / units


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, png_path, reach = sys.argv[1], sys.argv[2], float(sys.argv[3])

    die, blocks = read_def(def_path)
    sizes = macro_sizes("".join(open(p).read() for p in os.environ.get("MAP_LEFS", "").split()))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    blocks_layer = layout.layer(2, 0)
    registers_layer = layout.layer(3, 0)
    spares_layer = layout.layer(4, 0)
    reach_layer = layout.layer(5, 0)
    top.shapes(outline).insert(db.DBox(*die))
    for name, master, x, y in blocks:
        width, height = sizes[master]
        top.shapes(blocks_layer).insert(db.DBox(x, y, x + width, y + height))

    clusters = {}
    registers = 0
    for name, master, x, y in components(def_path):
        spare = re.match(r"(spare_\d+)_", name)
        if not spare and not re.match(r"sg13g2_\w*df", master):
            continue
        if master not in sizes:
            raise SystemExit(f"spare_map: no size of {master}")
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        if spare:
            top.shapes(spares_layer).insert(box.enlarged(1.0, 1.0))
            clusters.setdefault(spare.group(1), []).append(box.center())
        else:
            top.shapes(registers_layer).insert(box)
            registers += 1
    if not clusters or not registers:
        raise SystemExit(f"spare_map: {len(clusters)} clusters and {registers} registers in {def_path}")

    # the reach of each cluster, as an outline
    for points in clusters.values():
        centre = db.DPoint(sum(p.x for p in points) / len(points), sum(p.y for p in points) / len(points))
        circle = [db.DPoint(centre.x + reach * math.cos(2 * math.pi * i / 64),
                            centre.y + reach * math.sin(2 * math.pi * i / 64)) for i in range(64)]
        top.shapes(reach_layer).insert(db.DPath(circle + [circle[0]], 1.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for layer_index, fill, frame in [(outline, "#ffffff", "#000000"), (blocks_layer, "#b0b8c8", "#808898"),
                                     (registers_layer, "#80b0e0", "#80b0e0"), (reach_layer, "#e02020", "#e02020"),
                                     (spares_layer, "#e02020", "#e02020")]:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(*die)
    view.zoom_box(area)
    width = 1100
    height = max(100, int(width * area.height() / area.width()))
    view.save_image(png_path, width, height)
    print(f"spare_map: {len(clusters)} clusters and {registers} registers drawn into {png_path}")


if __name__ == "__main__":
    main()
