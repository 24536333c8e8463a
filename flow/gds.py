# GDS of the routed design: the DEF's wires and vias with the layouts of the kit's cells, streamed with
# the platform's layer map. Cells stay instances. Macros without a layout stay empty cells.

import os
import re
import sys

import klayout.db as db

def_file = os.environ["GDS_DEF"]
gds_out = os.environ["GDS_OUT"]
top = os.environ["DESIGN_NAME"]
lef_files = [os.path.abspath(path) for path in
             [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()]
cell_gds = os.environ["GDS_FILES"].split()
allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# DEF with the platform's LEF and DEF options; the LEF files are given by their full paths, so that the
# vias are found wherever the DEF lies.
with open(os.environ["KLAYOUT_TECH"]) as file:
    technology = db.Technology.technology_from_xml(file.read())
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds: {def_file} has no cell {top}")

# Cell layouts replace the shapes that the LEF gave each cell. Via cells of the DEF stay as they are.
masters = set()
for path in lef_files:
    with open(path) as file:
        masters.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.MULTILINE))
used = {layout.cell(index).name for index in design.each_child_cell()} & masters
for name in used:
    layout.cell(name).clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)

# Cells read from the libraries but not used go again, and every used cell must have a layout.
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)
empty = sorted(name for name in used if layout.cell(name).is_empty() and not allowed_empty.match(name))
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

layout.write(gds_out)
blanks = sorted(name for name in used if layout.cell(name).is_empty())
print(f"gds: {gds_out}, {len(used)} cells, {len(blanks)} without a layout: {' '.join(blanks)}")
