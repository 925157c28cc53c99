import os
import sys

import klayout.db as db

# INPUTS
# The routed DEF with the LEF views it was made with, and the layouts that replace the LEF macros:
# the kit's standard cells and SRAMs and, at the top, the slice's own GDS.
def_path, gds_path = sys.argv[1], sys.argv[2]
lef_files = (os.environ["TECH_LEF"].split() + os.environ["SC_LEF"].split()
             + os.environ["ADDITIONAL_LEFS"].split() + os.environ.get("BLOCK_LEFS", "").split())
cell_layouts = (os.environ["GDS_FILES"].split() + os.environ["ADDITIONAL_GDS"].split()
                + os.environ.get("BLOCK_GDS", "").split())
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")

# DEF TO LAYOUT
# The kit's layer map puts pins on the drawing datatype as well as on the pin datatype, so wires of the
# level above meet them on drawing metal, and writes their names as labels.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each layout's cells overwrite the abstracts of the same name. The two SRAMs share their leaf cells,
# which are thus merged rather than renamed; cells that the design does not use are dropped.
for path in cell_layouts:
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# CHECKS
# Every macro of the LEF views that the design places must come from a layout, not from its abstract.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
available = set()
for path in cell_layouts:
    source = db.Layout()
    source.read(path)
    available.update(cell.name for cell in source.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if name in macros and name not in available)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[:5]}")
renamed = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name)
if renamed:
    sys.exit(f"{len(renamed)} cells were renamed on merging, such as {renamed[:5]}")

layout.write(gds_path)
print(f"{gds_path}: top cell {top.name}, {len(placed)} kinds of cells placed, from {len(cell_layouts)} layouts")
