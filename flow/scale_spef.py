#!/usr/bin/env python3
"""Writes a copy of a SPEF with every capacitance scaled: scale_spef.py IN OUT FACTOR."""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            if keyword in ("*CONN", "*CAP", "*RES", "*END", "*D_NET"):
                section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
