"""Writes the design description of the changed top: design.json with its RTL and bench files taken from
the patched copy, and the bench's runs with the change's own tests added.
usage: design_json.py design.json SOURCE_DIR [+test=NAME ..] > OUT.json"""
import json
import os
import sys

if len(sys.argv) < 3:
    sys.exit("usage: design_json.py design.json SOURCE_DIR [+test=NAME ..] > OUT.json")
path, source_dir = sys.argv[1:3]
added = sys.argv[3:]
design = json.load(open(path))


def moved(name):
    copy = os.path.join(source_dir, name)
    if not os.path.exists(copy):
        sys.exit(f"design_json: {copy} is missing from the patched copy")
    return copy


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
for plusarg in added:
    if plusarg in design["bench"]["plusargs"]:
        sys.exit(f"design_json: {plusarg} is already a run of the bench")
    design["bench"]["plusargs"].append(plusarg)
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
