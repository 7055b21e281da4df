"""Writes the scratch DEF in which only the changed nets can be routed: every other routed net becomes a
special net with the same shapes, so that the router can neither move nor rip it.
usage: hold_nets.py PATCHED.def CHANGED_NETS.txt > SCRATCH.def"""
import re
import sys

# default widths and end extensions of the kit's routing layers, in database units (1 nm)
WIDTHS = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
          "TopMetal1": 1640, "TopMetal2": 2000}

if len(sys.argv) != 3:
    sys.exit("usage: hold_nets.py PATCHED.def CHANGED_NETS.txt > SCRATCH.def")
text = open(sys.argv[1]).read()
changed = set(open(sys.argv[2]).read().split())

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units or units.group(1) != "1000":
    sys.exit("hold_nets: the DEF is not in units of 1 nm")

nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
special_end = text.index("\nEND SPECIALNETS")
header, body = text[nets_start + 1:nets_end].split("\n", 1)
statements = re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M)
if len(statements) != int(header.split()[1]):
    sys.exit(f"hold_nets: read {len(statements)} nets where the DEF has {header.split()[1]}")

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def special_paths(name, routing):
    """regular wiring of one net as special wiring statements"""
    out = []
    for path in re.split(r"\s+NEW\s+", routing.strip()):
        words = path.split(None, 1)
        layer = words[0]
        if layer not in WIDTHS:
            sys.exit(f"hold_nets: {name} has a path on {layer}")
        width = WIDTHS[layer]
        x = y = None
        points = []
        steps = []
        for match in TOKEN.finditer(words[1] if len(words) > 1 else ""):
            px, py, ext, r1, r2, r3, r4, word = match.groups()
            if px is not None:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y, int(ext) if ext is not None else width // 2))
            elif r1 is not None:
                # a special rectangle needs an even side, so an odd one grows by 1 nm in the scratch design
                x1, y1, x2, y2 = x + int(r1), y + int(r2), x + int(r3), y + int(r4)
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    x2 += 1
                steps.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            elif word == "TAPER":
                continue
            else:
                if not re.match(r"^(Via\d|TopVia\d|via\d)", word):
                    sys.exit(f"hold_nets: {name} has '{word}' in its wiring")
                steps.append(f"+ ROUTED {layer} {width} ( {x} {y} ) {word}")
        if len(points) >= 2:
            coordinates = " ".join(f"( {px} {py} {ext} )" for px, py, ext in points)
            steps.insert(0, f"+ ROUTED {layer} {width} {coordinates}")
        out.extend(steps)
    return out


kept_nets = []
held = []
for statement in statements:
    name = statement.split()[1]
    if "+ ROUTED" not in statement or name in changed:
        kept_nets.append(statement)
        continue
    head, routing = statement.rstrip().rstrip(";").split("+ ROUTED", 1)
    routing = re.split(r"\s\+\s(?!RECT)", routing)[0]
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
    paths = special_paths(name, routing)
    held.append(head.rstrip() + "\n      " + "\n      ".join(paths) + " ;")

special_header = re.search(r"\nSPECIALNETS (\d+) ;", text)
special_count = int(special_header.group(1)) + len(held)
scratch = (text[:special_header.start()] + f"\nSPECIALNETS {special_count} ;"
           + text[special_header.end():special_end] + "\n" + "\n".join(held)
           + text[special_end:nets_start] + f"\nNETS {len(kept_nets)} ;\n" + "\n".join(kept_nets)
           + text[nets_end:])
sys.stdout.write(scratch)
print(f"hold_nets: {len(held)} nets held as special, {len(kept_nets)} left as nets", file=sys.stderr)
