import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file, gds_file = sys.argv[1:3]
empty_cells = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# LAYER MAP
# The kit's technology file maps LEF and DEF layers to GDS layers, with pins on datatype 251 and labels on 2.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")
] + [f"{platform}/lef/fakeram7_256x256.lef"]
# Cells come from their GDS below, never from their LEF outline.
config.macro_resolution_mode = 2

# DESIGN
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Reading the kit's GDS fills the placed cells, which the DEF left empty, by name.
for flavour in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if empty_cells.search(cell.name):
        cell.ghost_cell = False
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing)[:10])}")

# PINS
# The DRC deck reads metal on datatype 0 only, so the port shapes on the pin datatype are copied there.
for number in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    pins = layout.find_layer(number, 251)
    if pins is not None:
        top.shapes(layout.layer(number, 0)).insert(top.shapes(pins))

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")
