# ===========================================================================
# merge_gds.py : routed DEF and kit cell layouts into one GDS
# ===========================================================================

# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=DEF -rd gds_file=GDS
#         -rd platform=DIR -rd macros="NAME ..."

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
black_boxes = set(macros.split())

# ---------------------------------------------------------------------------
# DEF with the kit's layer map
# ---------------------------------------------------------------------------

# Paths in the kit's technology file count from the DEF's folder, so every
# LEF is given here with its full path, or signal vias are lost silently.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in sorted(black_boxes)]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Every cell comes in empty under its LEF name and is filled from the kit's
# GDS below, so no LEF abstract ends up in the layout.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path, cell_options)

# Cells that no GDS filled are written as empty cells. Only the named black
# boxes may be among them.
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False
        if cell.name not in black_boxes:
            missing.append(cell.name)
if missing:
    print("merge_gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Cells of the kit's files that the design does not use are dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

layout.write(gds_file)
print("merge_gds: wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
