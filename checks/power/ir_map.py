"""Map of the static IR drop of one level from the sign-off command's node voltages, as a PNG.

VDD's drop is the supply less the node's voltage, VSS's the node's voltage. Each pixel takes the worst
drop of the nodes in its square; the colour runs from blue (the least drop of either rail) over green and
yellow to red (the worst). VDD is drawn above VSS.
"""
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

COLOURS = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(share):
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def read_drops(path, supply, ground):
    drops = []
    with path.open() as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        raise ValueError(f"{path} has no nodes")
    return drops


def die_size(def_path):
    """width and height in um of a DEF's die area"""
    text = def_path.read_text(errors="replace")[:200000]
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise ValueError(f"{def_path}: no units or die area")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for rgb in pixels[row] for value in rgb) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", type=pathlib.Path, help="the sign-off command's ir/ folder of one level")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True, help="the level's DEF")
    parser.add_argument("--pixel", type=float, default=8.0, help="um a pixel")
    args = parser.parse_args()
    rails = {}
    for rail, ground in (("VDD", False), ("VSS", True)):
        path = args.ir_folder / f"{rail}.voltage.csv"
        if not path.exists():
            print(f"FAIL ir map: {path} is missing")
            return 1
        rails[rail] = read_drops(path, args.supply, ground)
    worst = max(drop for nodes in rails.values() for _, _, drop in nodes)
    least = min(drop for nodes in rails.values() for _, _, drop in nodes)
    if worst <= 0.0 or worst <= least:
        print("FAIL ir map: no node has a drop")
        return 1
    width, height = die_size(args.def_path)
    columns = int(width / args.pixel) + 1
    rows = int(height / args.pixel) + 1
    gap = 4
    pixels = [[(255, 255, 255)] * columns for _ in range(2 * rows + gap)]
    for index, rail in enumerate(("VDD", "VSS")):
        cells = {}
        for x, y, drop in rails[rail]:
            key = (min(int(x / args.pixel), columns - 1), min(int(y / args.pixel), rows - 1))
            cells[key] = max(cells.get(key, 0.0), drop)
        top = index * (rows + gap)
        for (column, row), drop in cells.items():
            pixels[top + rows - 1 - row][column] = colour((drop - least) / (worst - least))
        print(f"{rail}: {len(rails[rail])} nodes, worst drop {1000 * max(d for _, _, d in rails[rail]):.2f} mV "
              f"({100 * max(d for _, _, d in rails[rail]) / args.supply:.3f}% of {args.supply} V)")
    png(args.output, pixels, columns, 2 * rows + gap)
    print(f"ir map: {args.output}, blue is {1000 * least:.2f} mV and red {1000 * worst:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
