# usage: python3 flow/gds.py TOP DEF OUT.gds LYT LEF.. -- GDS..
import os
import sys

import klayout.db as db

top, def_file, out, lyt = sys.argv[1:5]
rest = sys.argv[5:]
split = rest.index("--")
lef_files = [os.path.abspath(path) for path in rest[:split]]
gds_files = [os.path.abspath(path) for path in rest[split + 1:]]

# the platform's layer map, with the lef files given by absolute path, as the
# technology's own paths count from the folder of the def
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# every cell comes from its gds; a cell that has none (the fakeram memories)
# stays an empty black box, which the checks take as its lef pins
config.macro_layout_files = gds_files
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)

names = {cell.name for cell in layout.each_cell()}
if top not in names:
    sys.exit(f"gds: no cell {top} in {def_file}")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top)
for name in empty:
    if not name.startswith("fakeram"):
        sys.exit(f"gds: cell {name} has no layout")
if empty:
    print("gds: black boxes without layout: " + ", ".join(empty))

# no timestamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: wrote {out} with {layout.cells()} cells")
