"""Fill of the changed top: the fill of the top that the change starts from on every layer that the change
leaves, and new fill on the metal layers that it changes. The fill stage runs on the changed layout, and
its boxes on each kept layer must equal the starting top's boxes, since those layers' drawn shapes are the
same."""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the starting top's GDS with its fill")
parser.add_argument("--base-shapes", required=True, help="the starting top's fill boxes")
parser.add_argument("--routed", required=True, help="the changed top's GDS without fill")
parser.add_argument("--layers", nargs="+", required=True, help="layers whose fill is made anew")
parser.add_argument("--work", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--shapes", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# fill of the whole changed layout, as the flow's fill stage makes it
os.makedirs(args.work, exist_ok=True)
fresh_gds = os.path.join(args.work, "filled.gds")
fresh_summary = os.path.join(args.work, "fill.txt")
fresh_shapes = os.path.join(args.work, "fill_shapes.txt")
fill_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "fill.py")
subprocess.run([sys.executable, fill_script, "morwell_det", args.routed, fresh_gds, fresh_summary, fresh_shapes],
               check=True)


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"refill: unreadable line {number} of {path}: {line.strip()}")
            boxes.setdefault(fields[0], []).append(tuple(int(value) for value in fields[1:]))
    return boxes


base = read_boxes(args.base_shapes)
fresh = read_boxes(fresh_shapes)
unknown = sorted(set(args.layers) - set(base))
if unknown:
    sys.exit(f"refill: {', '.join(unknown)} carry no fill in {args.base_shapes}")

# a kept layer whose new fill differs has drawn shapes that changed
lines = [f"fill of the changed top: new on {', '.join(args.layers)}, the starting top's fill on the other layers",
         f"{'layer':<10} {'old boxes':>10} {'new boxes':>10} {'kept':>6} {'removed':>8} {'added':>6}  source"]
mismatched = []
chosen = {}
for layer in base:
    old, new = set(base[layer]), set(fresh.get(layer, []))
    renewed = layer in args.layers
    chosen[layer] = sorted(new) if renewed else sorted(old)
    lines.append(f"{layer:<10} {len(old):>10} {len(new):>10} {len(old & new):>6} {len(old - new):>8} {len(new - old):>6}  "
                 f"{'new' if renewed else 'old'}")
    if not renewed and old != new:
        mismatched.append(layer)

# the changed layout with the chosen boxes on the filler layers
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
numbers = {}
for entry in ElementTree.parse(os.path.join(platform, "sg13g2.lyp")).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        numbers[name] = (int(layer), int(datatype))
layout = pya.Layout()
layout.read(args.routed)
top = layout.cell("morwell_det")
for layer, boxes in chosen.items():
    shapes = top.shapes(layout.layer(*numbers[layer + ".filler"]))
    for box in boxes:
        shapes.insert(pya.Box(*box))
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.output, save)
with open(args.shapes, "w") as handle:
    for layer, boxes in chosen.items():
        for box in boxes:
            handle.write(f"{layer} {' '.join(str(value) for value in box)}\n")

# densities as the fill stage measured them on the whole changed layout
with open(fresh_summary) as handle:
    lines += ["", handle.read().rstrip()]
if mismatched:
    lines.append(f"FAIL: the new fill differs from the starting top's fill on {', '.join(mismatched)}, which the change keeps")
else:
    lines.append("PASS: on every kept layer the new fill equals the starting top's fill")
os.makedirs(os.path.dirname(args.report), exist_ok=True)
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if mismatched else 0)
