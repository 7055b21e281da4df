import math
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

if len(sys.argv) != 6:
    sys.exit("usage: fill.py LEVEL IN.gds OUT.gds SUMMARY.txt SHAPES.txt")
level, input_path, output_path, summary_path, shapes_path = sys.argv[1:6]
start = time.time()
threads = 4

# the layers that each level fills
levels = {
    "corr_partition": ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    "morwell_det": ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
}
if level not in levels:
    sys.exit(f"fill: unknown level {level}, expected one of {', '.join(levels)}")

# fill rules in um: size is the largest box (x, y), width the narrowest side, gap the space between
# fill boxes, space the space to every other shape of the layer and to the outlines that bound the fill.
# Metal1 to Metal3 take a gap of 0.6, because their routing leaves mostly narrow free strips. Metal2
# and Metal3 also keep only 0.6 from other shapes: at 1.0 the top's worst window of Metal2 fell to
# 23.8% against the 25% that the kit wants.
rules = {
    "Activ": {"size": (4.0, 4.0), "width": 1.0, "gap": 1.2, "space": 1.0},
    "Metal1": {"size": (5.0, 5.0), "width": 1.0, "gap": 0.6, "space": 1.0},
    "Metal2": {"size": (5.0, 5.0), "width": 1.0, "gap": 0.6, "space": 0.6},
    "Metal3": {"size": (5.0, 5.0), "width": 1.0, "gap": 0.6, "space": 0.6},
    "Metal4": {"size": (5.0, 5.0), "width": 1.0, "gap": 1.2, "space": 1.0},
    "Metal5": {"size": (5.0, 5.0), "width": 1.0, "gap": 1.2, "space": 1.0},
    "TopMetal1": {"size": (10.0, 10.0), "width": 5.0, "gap": 3.0, "space": 4.9},
    "TopMetal2": {"size": (5.0, 10.0), "width": 5.0, "gap": 3.0, "space": 4.9},
}

# activ fill also keeps clear of these front-end layers (um)
activ_clearances = {
    "Cont.drawing": 1.1,
    "GatPoly.drawing": 1.1,
    "NWell.drawing": 1.0,
    "nBuLay.drawing": 1.0,
    "TRANS.drawing": 1.0,
    "PWell.block": 1.5,
}

# the top's straps and lanes cross the partitions on these layers, so their fill covers the whole die
over_blocks = {"TopMetal1", "TopMetal2"}

# layer numbers by name, from the platform's layer properties
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
layer_numbers = {}
for entry in ElementTree.parse(os.path.join(platform, "sg13g2.lyp")).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        number, datatype = source.split("@")[0].split("/")
        layer_numbers[name] = (int(number), int(datatype))

layout = pya.Layout()
layout.read(input_path)
top_cells = [cell.name for cell in layout.top_cells()]
if level not in top_cells:
    sys.exit(f"fill: the top cells of {input_path} are {', '.join(top_cells)}, not {level}")
top = layout.cell(level)
dbu = layout.dbu
die = top.bbox()
if die.empty():
    sys.exit(f"fill: cell {level} of {input_path} is empty")


def micron(value):
    return int(round(value / dbu))


# The top routes to a partition's pins inside the partition's outline: its floorplan blocks its own
# wires on Metal1 to Metal5 only partition_inset um inside each partition. A partition's fill keeps
# clear of that strip as well, by the layer's space on top of it, since the top's wires are drawn
# after the partition's fill and don't see it.
def top_wire_reach():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "morwell_det", "floorplan.tcl")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[:2] == ["set", "partition_inset"]:
                return float(words[2])
    sys.exit(f"fill: no 'set partition_inset' line in {path}")


edge = {"corr_partition": top_wire_reach(), "morwell_det": 0.0}[level]
edge_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def indexes(name, purpose=None):
    number, datatype = layer_numbers[name + "." + (purpose or "drawing")]
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and (purpose is None or info.datatype == datatype):
            found.append(index)
    return found


def filler_layer(name):
    number, datatype = layer_numbers[name + ".filler"]
    return layout.layer(number, datatype)


# cell outlines, by cell
outline_index = layout.layer(*layer_numbers["prBoundary.boundary"])
outlines = {}
iterator = top.begin_shapes_rec(outline_index)
iterator.min_depth = 1
iterator.max_depth = 1
while not iterator.at_end():
    region = outlines.setdefault(iterator.cell().cell_index(), pya.Region())
    region.insert(iterator.shape().polygon.transformed(iterator.trans()))
    iterator.next()
if not outlines:
    sys.exit(f"fill: no cell of {level} has an outline on prBoundary.boundary")
cell_outlines = pya.Region()
for region in outlines.values():
    cell_outlines += region
cell_outlines.merge()

# macros and partitions: every cell with an outline that is not a standard cell
blocks = [index for index in outlines if not layout.cell(index).name.startswith("sg13g2_")]


def block_outlines(name):
    filler = filler_layer(name)
    region = pya.Region()
    for index in blocks:
        cell = layout.cell(index)
        if any(not cell.bbox(layer).empty() for layer in indexes(name) if layer != filler):
            region += outlines[index]
    return region


# cut lines of the fill grid, so that each box lies in one grid cell
def grid_lines(size, gap):
    lines = pya.Region()
    pitch_x, pitch_y = micron(size[0] + gap), micron(size[1] + gap)
    for x in range(die.left, die.right + pitch_x, pitch_x):
        lines.insert(pya.Box(x - micron(gap), die.bottom, x, die.top))
    for y in range(die.bottom, die.top + pitch_y, pitch_y):
        lines.insert(pya.Box(die.left, y - micron(gap), die.right, y))
    return lines


def fill_pieces(name):
    rule = rules[name]
    filler = filler_layer(name)
    space, gap = micron(rule["space"]), micron(rule["gap"])

    # clearances in database units
    clearances = [(layer, space) for layer in indexes(name) if layer != filler]
    clearances.append((filler, gap))
    if name == "Activ":
        for other, distance in activ_clearances.items():
            clearances += [(layer, micron(distance)) for layer in indexes(*other.split("."))]

    # bounds of the fill
    area = pya.Region(die).sized(-space - (micron(edge) if name in edge_layers else 0))
    if name == "Activ":
        excluded = cell_outlines.sized(space)
    elif name in over_blocks:
        excluded = pya.Region()
    else:
        excluded = block_outlines(name).sized(space)
    lines = grid_lines(rule["size"], rule["gap"])

    # tiles end in the middle of grid lines, so that no box crosses a tile
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    pitch_x, pitch_y = rule["size"][0] + rule["gap"], rule["size"][1] + rule["gap"]
    tile_x, tile_y = 40 * pitch_x, 40 * pitch_y
    processor.tile_origin(die.left * dbu - rule["gap"] / 2, die.bottom * dbu - rule["gap"] / 2)
    processor.tile_size(tile_x, tile_y)
    processor.tiles(math.ceil(die.width() * dbu / tile_x) + 1, math.ceil(die.height() * dbu / tile_y) + 1)
    border = max(distance for layer, distance in clearances) * dbu + 1
    processor.tile_border(border, border)

    keep = []
    for number, (layer, distance) in enumerate(clearances):
        processor.input(f"shapes{number}", layout, top.cell_index(), layer)
        keep.append(f"shapes{number}.sized({distance})")
    processor.input("area", area)
    processor.input("excluded", excluded)
    processor.input("lines", lines)
    pieces = pya.Region()
    processor.output("pieces", pieces)

    # opening by one unit less than half the width keeps pieces of exactly that width
    narrow = (micron(rule["width"]) - 1) // 2
    processor.queue(f"var free = (area & _tile) - excluded - lines - ({' + '.join(keep)}); "
                    f"_output(pieces, free.sized(-{narrow}).sized({narrow}), false)")
    processor.execute(f"fill {name}")
    return pieces


# the largest rectangle of each piece, then of what is left of it
def rectangles(pieces, gap, width):
    def wide(box):
        return box.width() >= width and box.height() >= width

    narrow = (width - 1) // 2
    boxes, others = pieces.split_rectangles()
    found = [polygon.bbox() for polygon in boxes.each() if wide(polygon.bbox())]
    for attempt in range(3):
        chosen = pya.Region()
        for polygon in others.each():
            parts = [part.bbox() for part in polygon.decompose_convex(pya.Polygon.PO_any)]
            parts = [box for box in parts if wide(box)]
            if parts:
                chosen.insert(max(parts, key=lambda box: (box.area(), -box.left, -box.bottom)))
        found += [polygon.bbox() for polygon in chosen.each()]
        others = (others - chosen.sized(gap)).sized(-narrow).sized(narrow)
    return sorted(found, key=lambda box: (box.left, box.bottom, box.right, box.top))


# Boxes from neighbouring pieces can touch or come closer than the gap, and merged they break the
# kit's filler width and space rules: of each such pair only the first box is kept.
def spaced(boxes, gap):
    bin_size = micron(10.0)
    kept = []
    bins = {}
    for box in boxes:
        x0, x1 = (box.left - gap) // bin_size, (box.right + gap) // bin_size
        y0, y1 = (box.bottom - gap) // bin_size, (box.top + gap) // bin_size
        near = {index for x in range(x0, x1 + 1) for y in range(y0, y1 + 1) for index in bins.get((x, y), ())}
        if any(math.hypot(max(0, kept[index].left - box.right, box.left - kept[index].right),
                          max(0, kept[index].bottom - box.top, box.bottom - kept[index].top)) < gap
               for index in near):
            continue
        for x in range(box.left // bin_size, box.right // bin_size + 1):
            for y in range(box.bottom // bin_size, box.top // bin_size + 1):
                bins.setdefault((x, y), []).append(len(kept))
        kept.append(box)
    return kept


fill = {}
for name in levels[level]:
    rule = rules[name]
    pieces = fill_pieces(name)
    boxes = rectangles(pieces, micron(rule["gap"]), micron(rule["width"]))
    fill[name] = spaced(boxes, micron(rule["gap"]))
    print(f"fill: {name} {len(boxes) - len(fill[name])} boxes dropped for the gap")
    shapes = top.shapes(filler_layer(name))
    for box in fill[name]:
        shapes.insert(box)
    print(f"fill: {name} {len(fill[name])} boxes, {time.time() - start:.0f} s")


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value


def tile_areas(name, origin, size, count):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_origin(origin[0] * dbu, origin[1] * dbu)
    processor.tile_size(size[0] * dbu, size[1] * dbu)
    processor.tiles(*count)
    processor.input("drawing", layout, top.cell_index(), layout.layer(*layer_numbers[name + ".drawing"]))
    processor.input("filler", layout, top.cell_index(), filler_layer(name))
    bounds = pya.Region(die)
    processor.input("die", bounds)
    drawn_areas, filled_areas = Areas(), Areas()
    processor.output("drawn_areas", drawn_areas)
    processor.output("filled_areas", filled_areas)
    processor.queue("var drawn = drawing & die & _tile; "
                    "_output(drawn_areas, drawn.area); _output(filled_areas, (drawn + (filler & die & _tile)).area)")
    processor.execute(f"density {name}")
    return drawn_areas.values, filled_areas.values


# density windows of 800 um at a 400 um step from the lower left, and one more row and column
# against the upper and right edges where the steps do not reach them, as the kit's deck places them
window, step = micron(800), micron(400)


def window_starts(low, length):
    count = max(1 + (length - window) // step, 1)
    starts = [(low + number * step, "step") for number in range(count)]
    if length > window + (count - 1) * step:
        starts.append((low + length - window, "edge"))
    return starts


def densities(name):
    starts_x = window_starts(die.left, die.width())
    starts_y = window_starts(die.bottom, die.height())
    passes = {}
    for kind_x in sorted({kind for start, kind in starts_x}):
        for kind_y in sorted({kind for start, kind in starts_y}):
            origin_x, count_x = (die.left, math.ceil(die.width() / step)) if kind_x == "step" else (die.right - window, 2)
            origin_y, count_y = (die.bottom, math.ceil(die.height() / step)) if kind_y == "step" else (die.top - window, 2)
            drawn, filled = tile_areas(name, (origin_x, origin_y), (step, step), (count_x, count_y))
            passes[(kind_x, kind_y)] = (origin_x, origin_y, filled)
            if (kind_x, kind_y) == ("step", "step"):
                drawn_total, filled_total = sum(drawn.values()), sum(filled.values())
    ratios = []
    for start_x, kind_x in starts_x:
        for start_y, kind_y in starts_y:
            origin_x, origin_y, filled = passes[(kind_x, kind_y)]
            covered = 0
            for (ix, iy), value in filled.items():
                if start_x <= origin_x + ix * step < start_x + window and start_y <= origin_y + iy * step < start_y + window:
                    covered += value
            box = pya.Box(start_x, start_y, start_x + window, start_y + window) & die
            ratios.append(covered / box.area())
    return drawn_total / die.area(), filled_total / die.area(), min(ratios), max(ratios)


# no time stamps, so that the same input gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output_path, save)

with open(shapes_path, "w") as handle:
    for name in levels[level]:
        for box in fill[name]:
            handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

lines = [f"fill of {level}: die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, Metal1 to Metal5 fill "
         f"{edge:.2f} um and the layer's space inside the outline, densities of the whole hierarchy over the die, "
         f"windows {window * dbu:.0f} um at a {step * dbu:.0f} um step",
         f"{'layer':<10} {'shapes':>8} {'fill um2':>12} {'drawn %':>8} {'filled %':>9} {'window min %':>13} {'window max %':>13}"]
for name in levels[level]:
    drawn, filled, lowest, highest = densities(name)
    area = sum(box.area() for box in fill[name]) * dbu * dbu
    lines.append(f"{name:<10} {len(fill[name]):>8} {area:>12.1f} {100 * drawn:>8.2f} {100 * filled:>9.2f} "
                 f"{100 * lowest:>13.2f} {100 * highest:>13.2f}")
    print(f"fill: density of {name} done, {time.time() - start:.0f} s")
with open(summary_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"fill: wrote {output_path} in {time.time() - start:.0f} s")
