"""Report and picture of a change in metal alone: the nets whose wires differ between the start DEF and
the changed DEF, the layers on which they differ, and the spare cells in use.

usage: MAP_LEFS="LEF ..." change_map.py START.def CHANGED.def REPORT PNG

The picture shows the part of the die around the change: standard cells and macros grey, the changed
wires by layer (Metal1 green, Metal2 blue, Metal3 orange, others black), the wires that they replace thin
grey, the spare cells in use red and a bar of 50 um in the lower left corner.
"""

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from congestion_map import macro_sizes, read_def  # noqa: E402

COLOURS = {"Metal1": "#20a020", "Metal2": "#2060e0", "Metal3": "#e08020"}


def net_routes(path):
    """Each net's routed statements as (layer, points, via) tuples, and its pins."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        segments = []
        for statement in re.split(r"\+ ROUTED|\n\s+NEW", block)[1:]:
            statement = statement.strip().rstrip(";")
            layer = statement.split()[0]
            points = []
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                last = (x, y)
                points.append(last)
            via = re.search(r"\)\s+((?:Via|TopVia)\w+)", statement)
            segments.append((layer, tuple(points), via.group(1) if via else None, statement))
        nets[name] = (pins, segments)
    return units, nets


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    start_path, changed_path, report_path, png_path = sys.argv[1:5]
    units, start = net_routes(start_path)
    _, changed = net_routes(changed_path)

    rerouted = sorted(name for name in set(start) | set(changed)
                      if start.get(name, ((), ()))[1] != changed.get(name, ((), ()))[1])
    if not rerouted:
        raise SystemExit("change_map: no net differs between the two DEFs")

    # layers and via layers on which the wires differ, by the statements of each net
    def statements(net):
        found = collections.Counter()
        for layer, points, via, text in net[1]:
            found[(layer, text)] += 1
            if via:
                found[(re.match(r"(Via\d|TopVia\d)", via).group(1), text)] += 1
        return found

    layers = collections.Counter()
    lines = [f"change from {start_path} to {changed_path}", "",
             f"{'net':<40} {'pins before':>11} {'pins after':>10}  layers that differ"]
    for name in rerouted:
        before = statements(start.get(name, ((), ())))
        after = statements(changed.get(name, ((), ())))
        differ = sorted({layer for layer, text in (before - after) + (after - before)})
        layers.update(differ)
        lines.append(f"{name:<40} {len(start.get(name, ((), ()))[0]):>11} {len(changed.get(name, ((), ()))[0]):>10}  "
                     f"{' '.join(differ)}")
    new_nets = [name for name in rerouted if name not in start]
    lines += ["", f"{len(rerouted)} nets rerouted, {len(new_nets)} of them new",
              f"layers with changed wires or vias: {' '.join(sorted(layers))}"]

    # spare cells in use: a spare cell's pin on a net that is no tie net
    used = {}
    for name, (pins, segments) in changed.items():
        if re.match(r"spare_\d+_low_\d+$", name):
            continue
        for cell, pin in pins:
            if re.match(r"spare_\d+_", cell):
                used.setdefault(cell, []).append(f"{pin}={name}")
    lines += ["", f"spare cells in use: {len(used)}"]
    lines += [f"  {cell}: {' '.join(sorted(pins))}" for cell, pins in sorted(used.items())]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # picture around the change
    die, blocks = read_def(changed_path)
    sizes = macro_sizes("".join(open(p).read() for p in os.environ.get("MAP_LEFS", "").split()))
    placed = {}
    text = open(changed_path).read()
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for cell, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) \S+", section):
        placed[cell] = (master, float(x) / units, float(y) / units)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    frames = {name: layout.layer(number, 0) for number, name in enumerate(
        ["outline", "blocks", "cells", "old", "Metal1", "Metal2", "Metal3", "other", "spares"], 1)}
    top.shapes(frames["outline"]).insert(db.DBox(*die))
    for name, master, x, y in blocks:
        width, height = sizes[master]
        top.shapes(frames["blocks"]).insert(db.DBox(x, y, x + width, y + height))
    extent = db.DBox()
    for name in rerouted:
        for layer, points, via, text in start.get(name, ((), ()))[1]:
            if len(points) > 1:
                top.shapes(frames["old"]).insert(db.DPath([db.DPoint(*p) for p in points], 0.3))
        for layer, points, via, text in changed.get(name, ((), ()))[1]:
            frame = frames.get(layer, frames["other"])
            if len(points) > 1:
                top.shapes(frame).insert(db.DPath([db.DPoint(*p) for p in points], 1.2))
            for point in points:
                extent += db.DPoint(*point)
    for cell in used:
        master, x, y = placed[cell]
        width, height = sizes.get(master, (5.0, 3.78))
        top.shapes(frames["spares"]).insert(db.DBox(x, y, x + width, y + height).enlarged(1.5, 1.5))
        extent += db.DPoint(x, y)

    area = extent.enlarged(40.0, 40.0)
    for cell, (master, x, y) in placed.items():
        if master.startswith("sg13g2_") and master in sizes and area.contains(db.DPoint(x, y)):
            width, height = sizes[master]
            top.shapes(frames["cells"]).insert(db.DBox(x, y, x + width, y + height))
    top.shapes(frames["other"]).insert(db.DBox(area.left + 10.0, area.bottom + 10.0, area.left + 60.0, area.bottom + 12.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    styles = {"outline": ("#ffffff", "#000000"), "blocks": ("#d0d4dc", "#a0a8b8"), "cells": ("#f4f4f4", "#e0e0e0"),
              "old": ("#b0b0b0", "#b0b0b0"),
              "Metal1": (COLOURS["Metal1"],) * 2, "Metal2": (COLOURS["Metal2"],) * 2, "Metal3": (COLOURS["Metal3"],) * 2,
              "other": ("#000000", "#000000"), "spares": ("#e02020", "#e02020")}
    for name, layer_index in frames.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(styles[name][0][1:], 16)
        properties.frame_color = int(styles[name][1][1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(area)
    width = 1100
    height = max(200, int(width * area.height() / area.width()))
    view.save_image(png_path, width, height)
    print(f"change_map: {len(rerouted)} nets and {len(used)} spare cells drawn into {png_path}")


if __name__ == "__main__":
    main()
