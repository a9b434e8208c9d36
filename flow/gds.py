# GDS stream-out
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD_DIR"]
design = "scutum_attn"
def_file = os.path.join(build, "6_final.def")
gds_file = os.path.join(build, "6_final.gds")

# Load the platform's layer map
# The .lyt names its LEF files relative to the DEF's folder, and a DEF read
# from elsewhere loses its vias with a warning only. Every LEF is therefore
# given here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef", "fakeram7_256x32.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef"]
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False

# Read the routed DEF
print(f"gds: reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {vias} via cells from the DEF")
if vias == 0:
    sys.exit("gds: the DEF gave no via cells, so the LEF files were not found")

# Replace the LEF views by the cells' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    print(f"gds: merging {name}", flush=True)
    layout.read(os.path.join(platform, "gds", name))

# Copy the top and check for empty cells
# The fake SRAMs have an abstract only and no GDS, so they stay empty cells
# in the stream. Any other empty cell is an error.
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
fake = re.compile(r"fake(ram|regfile)")
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if fake.match(cell.name):
            print(f"gds: {cell.name} streamed as an empty cell (abstract only)")
        else:
            print(f"gds: ERROR cell {cell.name} has no GDS")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

final.write(gds_file)
print(f"gds: wrote {gds_file} with {final.cells()} cells")
