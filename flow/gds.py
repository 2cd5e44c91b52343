#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py
# Final DEF and kit cell layouts to one GDS
# ------------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

design = "hyalite_rmw"
build_dir = os.environ.get("BUILD_DIR", "build/hyalite_rmw")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------------------
# Reader setup
# ------------------------------------------------------------------------------

# The layer map comes from the platform's technology file. Its LEF paths are
# relative and would be taken from the DEF's folder, where they are missing
# and the vias would be lost with only a warning, so every LEF is named here
# by its full path.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform_dir, "lef")
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
)]
config.read_lef_with_def = False

cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# The kit has no layout for the macros, so they stay empty abstracts.
allowed_empty = re.compile(r"fake(ram|regfile)_.*")

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# Cells from the LEF hold only pins and obstructions. They are emptied and
# filled from the kit's GDS. Via cells keep the geometry the reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {design}")
        errors += 1

# A stream without cuts means the technology LEF was not read.
via_layer = output.find_layer(21, 0)
via_count = 0
if via_layer is not None:
    iterator = top.begin_shapes_rec(via_layer)
    while not iterator.at_end():
        via_count += 1
        iterator.next()
print(f"V1 cuts: {via_count}")
if via_count == 0:
    print("ERROR: the layout has no V1 cuts")
    errors += 1

output.write(os.path.join(build_dir, "6_final.gds"))
print(f"{design}: {sum(1 for _ in output.each_cell())} cells written, {errors} errors")
sys.exit(1 if errors else 0)
