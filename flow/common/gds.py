import os
import re
import sys

import pya

top, def_file, gds_file = sys.argv[1:4]
block_gds = sys.argv[4:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# the macros that the DEF places, by name
with open(def_file) as handle:
    text = handle.read()
components = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M))
srams = sorted(name for name in components if name.startswith("RM_IHPSG13_"))
blocks = []
for path in block_gds:
    block = pya.Layout()
    block.read(path)
    blocks.append(block.top_cell().name)

# LEF: the kit's, and each block's abstract beside its GDS
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for name in srams:
    lefs.append(os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
for path, name in zip(block_gds, blocks):
    lefs.append(os.path.join(os.path.dirname(path), "views", name + ".lef"))

# cell layouts that replace the LEF abstracts
layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
layouts += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]
layouts += block_gds
for path in lefs + layouts:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
# the reader takes relative LEF paths from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lefs]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False

macro_layouts = []
for path in layouts:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)
config.macro_layouts = macro_layouts

layout = pya.Layout()
layout.read(def_file, options)

# every cell instance must have come with its layout, not as an empty abstract
top_cell = layout.cell(top)
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(empty)[:20])}")

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    sys.exit(f"gds: top cells {top_cells}, expected {top}")

# no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}, {layout.cells()} cells, from {len(layouts)} layouts")
