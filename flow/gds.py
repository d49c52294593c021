"""Streams the final DEF to GDS and merges the kit's cell layouts into it."""

import os
import re
import sys

import klayout.db as db

design, def_file, out_file = sys.argv[1:4]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# The technology file names its LEFs relative to the DEF's folder, and a DEF streamed from
# elsewhere then loses its vias with only a warning. The LEFs are therefore given here by
# absolute path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                 "fakeram_256x128.lef", "fakeram_256x64.lef")
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} has no cell {design}")

# Cells from the LEFs are emptied and filled from the kit's GDS. Vias that the DEF reader made
# stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The fakeram macros have no layout in the kit, so they stay empty cells and sign-off takes them
# as black boxes by their LEF pins. Any other empty cell is an error.
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        errors.append(f"{cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"{cell.name} is an orphan cell")
for error in errors:
    print("ERROR:", error)
if errors:
    sys.exit(1)

# GDS headers carry the write time by default, so that two streams of one DEF differed from byte 18
# on (runs S9 and S10). Without time stamps the same DEF gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"{out_file}: {merged.cells()} cells")
