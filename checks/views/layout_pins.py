import argparse
import re
import sys

import pya


class ViewError(Exception):
    pass


def read_layer_map(path):
    """GDS layer and datatype of each routing layer's drawing, pin and pin label."""
    layers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise ViewError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and purposes[0].endswith("/PIN"):
                layers.setdefault(purposes[0][:-4], {})["label"] = (layer, datatype)
            elif purposes == ["PIN", "LEFPIN"]:
                layers.setdefault(name, {})["pin"] = (layer, datatype)
            elif "NET" in purposes:
                layers.setdefault(name, {})["drawing"] = (layer, datatype)
            elif name == "DIEAREA":
                layers.setdefault(name, {})["outline"] = (layer, datatype)
    return layers


def read_lef(path):
    """Macro name, size and each pin's direction, use and rectangles (layer, x0, y0, x1, y1) in um."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    words = text.replace(";", " ; ").split()
    macro, size, pins = None, None, {}
    blocks, layer = [], None
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        keyword = words[position]
        if keyword == "END":
            kind, name = blocks.pop() if blocks else ("LIBRARY", "LIBRARY")
            closing = words[position + 1] if position + 1 < len(words) else None
            if kind in ("PORT", "OBS"):
                position += 1
            elif closing == name:
                position += 2
            else:
                raise ViewError(f"{path}: END {closing} closes {kind} {name}")
        elif keyword in ("MACRO", "PIN", "UNITS"):
            name = "UNITS" if keyword == "UNITS" else words[position + 1]
            if keyword == "MACRO":
                if macro is not None:
                    raise ViewError(f"{path}: more than one macro")
                macro = name
            elif keyword == "PIN":
                if not blocks or blocks[-1][0] != "MACRO":
                    raise ViewError(f"{path}: pin {name} outside the macro")
                pins[name] = {"direction": None, "use": "SIGNAL", "rects": []}
            blocks.append((keyword, name))
            position += 1 if keyword == "UNITS" else 2
        elif keyword in ("PORT", "OBS"):
            blocks.append((keyword, None))
            layer = None
            position += 1
        else:
            found = statement()
            inside = blocks[-1][0] if blocks else None
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY",
                           "SITE", "SHAPE") or keyword.startswith("ANTENNA"):
                continue
            if keyword == "ORIGIN" and found[1:] == ["0", "0"]:
                continue
            if keyword == "SIZE" and inside == "MACRO" and len(found) == 4 and found[2] == "BY":
                size = (float(found[1]), float(found[3]))
            elif keyword in ("DIRECTION", "USE") and inside == "PIN" and len(found) == 2:
                pins[blocks[-1][1]][keyword.lower()] = found[1]
            elif keyword == "LAYER" and inside in ("PORT", "OBS"):
                layer = found[1]
            elif keyword == "RECT" and inside in ("PORT", "OBS") and len(found) == 5 and layer:
                if inside == "PORT":
                    pins[blocks[-2][1]]["rects"].append((layer, *map(float, found[1:])))
            else:
                raise ViewError(f"{path}: unparsed statement {' '.join(found)!r}")
    if blocks:
        raise ViewError(f"{path}: {blocks[-1][0]} {blocks[-1][1] or ''} is not closed")
    if macro is None or size is None:
        raise ViewError(f"{path}: no macro with a size")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems, lines = [], []
    try:
        layers = read_layer_map(args.layer_map)
        macro, size, pins = read_lef(args.lef)
        layout = pya.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, IndexError, ViewError, RuntimeError) as error:
        print(f"FAIL layout pins: cannot read the views: {error}")
        sys.exit(1)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        print(f"FAIL layout pins: the GDS has top cells {tops}, the LEF describes {macro}")
        sys.exit(1)
    top = layout.cell(macro)
    dbu = layout.dbu

    def shapes(purpose, layer_name):
        if layer_name not in layers or purpose not in layers[layer_name]:
            raise ViewError(f"the layer map has no {purpose} layer for {layer_name}")
        index = layout.find_layer(*layers[layer_name][purpose])
        return top.shapes(index) if index is not None else None

    def box(rect):
        return pya.Box(round(rect[1] / dbu), round(rect[2] / dbu), round(rect[3] / dbu), round(rect[4] / dbu))

    # outline
    outline = shapes("outline", "DIEAREA")
    boxes = [shape.bbox() for shape in outline.each()] if outline is not None else []
    expected = pya.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    if boxes != [expected]:
        problems.append(f"outline: the GDS's die area is {boxes}, the LEF's size {size[0]} x {size[1]} um")

    # every pin rectangle drawn as pin and as metal, with its name on the label layer
    layer_shapes, labels = {}, {}
    checked = 0
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            problems.append(f"{name}: the LEF gives no shape")
            continue
        labelled = False
        for rect in pin["rects"]:
            layer = rect[0]
            try:
                for purpose in ("pin", "drawing"):
                    if (purpose, layer) not in layer_shapes:
                        layer_shapes[(purpose, layer)] = shapes(purpose, layer)
                if layer not in labels:
                    found = shapes("label", layer)
                    labels[layer] = [(shape.text_string, shape.text_pos) for shape in found.each() if shape.is_text()] \
                        if found is not None else []
            except ViewError as error:
                problems.append(f"{name}: {error}")
                continue
            area = pya.Region(box(rect))
            for purpose in ("pin", "drawing"):
                found = layer_shapes[(purpose, layer)]
                near = pya.Region()
                for shape in (found.each_touching(box(rect)) if found is not None else []):
                    if not shape.is_text():
                        near.insert(shape.polygon)
                if not (area - near).is_empty():
                    problems.append(f"{name}: {layer} {rect[1:]} is not drawn on its {purpose} layer "
                                    f"{layers[layer][purpose]}")
            inside = [text for text, position in labels[layer] if text == name and box(rect).contains(position)]
            labelled = labelled or bool(inside)
            if pin["use"] == "SIGNAL" and not inside:
                problems.append(f"{name}: no label {name} in {layer} {rect[1:]}")
            checked += 1
        if pin["use"] != "SIGNAL" and not labelled:
            problems.append(f"{name}: no label {name} in any of its {len(pin['rects'])} shapes")

    # labels in the GDS that the LEF does not have
    for layer, texts in sorted(labels.items()):
        for text, position in texts:
            if text not in pins:
                problems.append(f"{text}: labelled on {layer} at {position} but not a pin of the LEF")
    for layer in sorted(set(layers) - set(labels) - {"DIEAREA"}):
        if "label" in layers[layer]:
            found = shapes("label", layer)
            for shape in (found.each() if found is not None else []):
                if shape.is_text() and shape.text_string not in pins:
                    problems.append(f"{shape.text_string}: labelled on {layer} but not a pin of the LEF")

    signals = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    lines.append(f"layout pins: {args.lef} against {args.gds}")
    lines.append(f"  macro {macro}, {size[0]} x {size[1]} um, {len(pins)} pins ({signals} signal), {checked} shapes compared")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines + [f"  {problem}" for problem in problems]) + "\n")
    print("\n".join(lines))
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... {len(problems) - 40} more in {args.report}")
    if problems:
        print(f"FAIL layout pins of {macro}: {len(problems)} problems")
        sys.exit(1)
    if not checked:
        print(f"FAIL layout pins of {macro}: no shape was compared")
        sys.exit(1)
    print(f"PASS layout pins of {macro}")


if __name__ == "__main__":
    main()
