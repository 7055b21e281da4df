"""Picture of a level's global-route congestion over its macros and partitions.

usage: MAP_LEFS="LEF ..." congestion_map.py DEF REPORT PNG [X0 Y0 X1 Y1]

DEF is a placed or routed DEF of the level, REPORT the router's congestion report (the gcell edges over
their adjusted capacity), MAP_LEFS the LEFs that size its macros and partitions, and the optional box
the part of the die to draw, in microns. Each gcell edge is drawn in the colour of its excess over the
adjusted capacity: yellow up to two tracks, orange up to five, red above.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

GRADES = [(2, "#f0e040"), (5, "#f08020"), (10**9, "#e02020")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blocks = []
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"- (\S+) (RM_IHPSG13_\S+|corr_partition) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) \S+", section):
        blocks.append((name, master, float(x) / units, float(y) / units))
    return die, blocks


def macro_sizes(text_of_lefs):
    sizes = {}
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text_of_lefs, re.S):
        sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    text = open(path).read()
    cells = []
    for excess, x0, y0, x1, y1 in re.findall(
            r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        cells.append((int(excess), float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and not cells:
        raise SystemExit(f"congestion_map: no entry of {path} could be read")
    return cells


def main():
    if len(sys.argv) not in (4, 8):
        raise SystemExit(__doc__)
    def_path, report_path, png_path = sys.argv[1:4]
    box = [float(value) for value in sys.argv[4:8]] if len(sys.argv) == 8 else None

    die, blocks = read_def(def_path)
    lefs = os.environ.get("MAP_LEFS", "").split()
    sizes = macro_sizes("".join(open(p).read() for p in lefs))
    cells = read_congestion(report_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    blocks_layer = layout.layer(2, 0)
    grades = [layout.layer(10 + index, 0) for index in range(len(GRADES))]
    top.shapes(outline).insert(db.DBox(*die))
    for name, master, x, y in blocks:
        if master not in sizes:
            raise SystemExit(f"congestion_map: no size of {master}")
        width, height = sizes[master]
        top.shapes(blocks_layer).insert(db.DBox(x, y, x + width, y + height))
    for excess, x0, y0, x1, y1 in cells:
        grade = next(index for index, (limit, colour) in enumerate(GRADES) if excess <= limit)
        top.shapes(grades[grade]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for layer_index, fill, frame in [(outline, "#ffffff", "#000000"), (blocks_layer, "#4060a0", "#4060a0")] + \
            [(grades[i], GRADES[i][1], GRADES[i][1]) for i in range(len(GRADES))]:
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(*box) if box else db.DBox(*die)
    view.zoom_box(area)
    width = 1100
    height = max(100, int(width * area.height() / area.width()))
    view.save_image(png_path, width, height)
    print(f"congestion_map: {len(cells)} gcell edges over their adjusted capacity drawn into {png_path}")


if __name__ == "__main__":
    main()
