import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]
flow_dir = os.environ["FLOW_DIR"]
partitions = ("gmc_slice", "gmc_dist") if design == "gmc_top" else ()
allow_empty = ("fakeram",)

# TECHNOLOGY AND LAYER MAP
# The platform's technology names its LEF relative to the DEF's folder, so
# the LEF views are listed here with their full paths instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_64x256.lef",
    )
] + [os.path.join(os.environ["ABSTRACT_DIR"], f"{name}.lef") for name in partitions]
options.lefdef_config.read_lef_with_def = False

# LAYOUT FROM THE DEF
layout = db.Layout()
layout.read(os.path.join(flow_dir, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"STREAM: the DEF holds no cell {design}")

# CELL VIEWS
# Every placed cell is emptied and filled again from its own GDS, so cells
# and partitions stay instances. The vias that the DEF reader makes keep their
# shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# PARTITIONS OF THE TOP
# The partitions are marked as ghost cells and read with existing cells
# skipped, so that the standard cells and vias they share with the top are not
# drawn twice.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for name in partitions:
    source = os.path.join(os.environ["PARTITION_ROOT"], name + os.environ.get("REVISION_SUFFIX", ""), "final.gds")
    if not os.path.exists(source):
        sys.exit(f"STREAM: {source} is missing")
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"STREAM: the DEF places no {name}")
    cell.ghost_cell = True
    layout.read(source, skip)
    if cell.is_empty():
        sys.exit(f"STREAM: {name} stayed empty after reading {source}")

# CHECK AND WRITE
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
errors = []
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith(allow_empty):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
if errors:
    sys.exit("STREAM: " + "; ".join(errors))
output.write(os.path.join(flow_dir, "final.gds"))
print(f"STREAM: {design} written with {output.cells()} cells")
