import os
import re
import sys

import klayout.db as db

def_file, out_file = sys.argv[1:3]
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]

# LAYOUT FROM THE DEF
# The kit's technology file names its LEF relative to the DEF's folder, so
# the views are given here with their full paths. Without them the DEF loses
# its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# CELL LAYOUTS
# The LEF abstracts are emptied and filled again from the kit's GDS. Vias
# that the DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in os.environ["VT_TAGS"].split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# The fakeram and fakeregfile macros have no layout in the kit and stay as
# empty cells. Any other empty cell is an error.
allowed_empty = re.compile(r"fake.*")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

# PINS
# The DEF reader puts the block pins on the pin datatype only, which the
# kit's DRC deck does not read, so their shapes are copied to the drawn
# datatype of each metal.
pin_datatype = 251
copied = 0
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = final.layer(info.layer, 0)
    shapes = final_top.shapes(index)
    final_top.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"pin shapes copied to the drawn layers: {copied}")

if errors:
    sys.exit(f"{errors} errors, no GDS written")
final.write(out_file)
print(f"wrote {out_file}")
