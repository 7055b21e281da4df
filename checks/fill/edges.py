"""Fill against wires along the partitions' edges of the top's GDS.

usage: edges.py TOP.gds TOP PARTITION OUTDIR [--plant]

The top routes to each partition's pins inside the partition's outline, after the partition's fill is
drawn, so the two levels' fill and wires meet only along the partitions' edges. This check cuts a strip
of REACH um on both sides of every edge of every partition instance out of the top's GDS, flattens it,
and runs the kit's main deck on it with the metal filler tables alone (metalnfiller, topmetal1filler,
topmetal2filler: filler width, filler space, and filler space to the layer's other shapes). A marker
within CUT um of a strip's cut edge comes from the cut and is counted apart; every other marker fails
the check, and so does a strip that the deck does not finish or whose report can't be read.

--plant adds a Metal1 filler box 0.2 um from a top-level Metal1 shape in the first strip, the fault of
this kind, so that the check can be seen to fail on it.
"""
import concurrent.futures
import os
import subprocess
import sys

import pya

REACH = 8.0
CUT = 1.0
TABLES = ["metalnfiller", "topmetal1filler", "topmetal2filler"]
PARALLEL = 4

args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
flags = [arg for arg in sys.argv[1:] if arg.startswith("--")]
if len(args) != 4 or any(flag != "--plant" for flag in flags):
    sys.exit("usage: edges.py TOP.gds TOP PARTITION OUTDIR [--plant]")
gds_path, top_name, partition_name, out_dir = args
plant = "--plant" in flags
out_dir = os.path.abspath(out_dir)
deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
run_drc = os.path.join(deck_dir, "run_drc.py")
if not os.path.isfile(run_drc):
    sys.exit(f"fill edges: FAIL, no deck runner at {run_drc}")
os.makedirs(out_dir, exist_ok=True)

layout = pya.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"fill edges: FAIL, no cell {top_name} in {gds_path}")
partition = layout.cell(partition_name)
if partition is None:
    sys.exit(f"fill edges: FAIL, no cell {partition_name} in {gds_path}")
outline_layer = layout.find_layer(189, 4)
if outline_layer is None or partition.shapes(outline_layer).is_empty():
    sys.exit(f"fill edges: FAIL, cell {partition_name} has no outline on prBoundary (189/4)")
outline = pya.Region(partition.shapes(outline_layer)).bbox()

# every edge of every instance of the partition, as a strip of REACH on both sides
strips = []
for instance in top.each_inst():
    if instance.cell_index != partition.cell_index():
        continue
    box = outline.transformed(instance.cplx_trans)
    reach = int(round(REACH / layout.dbu))
    sides = {
        "west": pya.Box(box.left - reach, box.bottom - reach, box.left + reach, box.top + reach),
        "east": pya.Box(box.right - reach, box.bottom - reach, box.right + reach, box.top + reach),
        "south": pya.Box(box.left - reach, box.bottom - reach, box.right + reach, box.bottom + reach),
        "north": pya.Box(box.left - reach, box.top - reach, box.right + reach, box.top + reach),
    }
    for side, strip in sides.items():
        strips.append((f"{len(strips) // 4}_{side}", strip))
if not strips:
    sys.exit(f"fill edges: FAIL, no instance of {partition_name} in {top_name}")


def cut(label, box):
    """the strip as the flattened top cell of a GDS of its own"""
    index = layout.clip(top.cell_index(), box)
    strip = layout.cell(index)
    strip.flatten(True)
    strip.name = f"strip_{label}"
    planted = None
    if plant and label == strips[0][0]:
        metal = layout.find_layer(8, 0)
        inner = box.enlarged(-int(round(3.0 / layout.dbu)), -int(round(3.0 / layout.dbu)))
        for shape in strip.shapes(metal).each():
            shape_box = shape.bbox()
            if inner.contains(shape_box.p1) and inner.contains(shape_box.p2):
                gap, size = int(round(0.2 / layout.dbu)), int(round(1.0 / layout.dbu))
                middle = shape_box.center().y
                planted = pya.Box(shape_box.right + gap, middle - size // 2, shape_box.right + gap + size, middle + size // 2)
                strip.shapes(layout.layer(8, 22)).insert(planted)
                break
        if planted is None:
            sys.exit(f"fill edges: FAIL, no Metal1 shape to plant a fault beside in strip {label}")
        print(f"fill edges: strip {label}: planted Metal1 filler box {planted.to_dtype(layout.dbu)} um")
    options = pya.SaveLayoutOptions()
    options.select_cell(index)
    path = os.path.join(out_dir, f"strip_{label}.gds")
    layout.write(path, options)
    return path


def run_deck(label, path):
    """the deck's filler tables on one strip; returns the log's text and the deck's exit code"""
    command = [sys.executable, run_drc, f"--path={path}", f"--topcell=strip_{label}",
               f"--run_dir={os.path.join(out_dir, 'strip_' + label)}", "--no_density"]
    command += [f"--table={table}" for table in TABLES]
    log_path = os.path.join(out_dir, f"strip_{label}.log")
    with open(log_path, "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out_dir, timeout=1800)
    with open(log_path) as log:
        return log.read(), done.returncode


def judge(label, box, text, code):
    """(judged markers, markers at the cuts, error) of one strip's run"""
    if "Total DRC Run time" not in text:
        return [], [], f"the deck did not finish (exit {code}, strip_{label}.log)"
    run_dir = os.path.join(out_dir, f"strip_{label}")
    reports = [name for name in os.listdir(run_dir) if name.endswith(".lyrdb")] if os.path.isdir(run_dir) else []
    if len(reports) != 1:
        return [], [], f"{len(reports)} reports in {run_dir}, expected one"
    database = pya.ReportDatabase("")
    database.load(os.path.join(run_dir, reports[0]))
    inner = pya.DBox(box.left * layout.dbu + CUT, box.bottom * layout.dbu + CUT,
                     box.right * layout.dbu - CUT, box.top * layout.dbu - CUT)
    judged, at_cuts = [], []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_edge_pair():
                found = value.edge_pair().bbox()
            elif value.is_polygon():
                found = value.polygon().bbox()
            elif value.is_box():
                found = value.box()
            elif value.is_edge():
                found = value.edge().bbox()
            else:
                return [], [], f"marker of {rule} with no geometry that the check can read: {value.string()}"
            place = f"{rule} at ({found.center().x:.3f}, {found.center().y:.3f}) um"
            if inner.contains(found.p1) and inner.contains(found.p2):
                judged.append(place)
            else:
                at_cuts.append(place)
    return judged, at_cuts, None


paths = {label: cut(label, box) for label, box in strips}
with concurrent.futures.ThreadPoolExecutor(PARALLEL) as pool:
    runs = dict(zip(paths, pool.map(lambda label: run_deck(label, paths[label]), paths)))

failures = 0
lines = []
for label, box in strips:
    judged, at_cuts, error = judge(label, box, *runs[label])
    x0, y0, x1, y1 = (value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))
    head = f"strip {label} ({x0:.2f}, {y0:.2f}; {x1:.2f}, {y1:.2f}) um"
    if error:
        failures += 1
        lines.append(f"FAIL: {head}: {error}")
    elif judged:
        failures += 1
        lines.append(f"FAIL: {head}: {len(judged)} markers, {len(at_cuts)} at the cut edges")
        lines += [f"  {place}" for place in judged[:20]]
    else:
        lines.append(f"pass: {head}: no marker, {len(at_cuts)} at the cut edges")
lines.append(f"fill edges: {len(strips)} strips of {2 * REACH:.0f} um along the edges of {partition_name} in "
             f"{gds_path}, tables {', '.join(TABLES)}: {'FAIL' if failures else 'PASS'}")
with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
