# GDS of a routed level: the DEF's wiring with the cells' own layouts merged in
#
# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd def=DEF -rd lefs="A B" -rd cells="X.gds Y.gds"
#   -rd empty=REGEX -rd out=OUT.gds

import os
import re
import pya

technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
config.read_lef_with_def = False

# Cells with a layout of their own come from their GDS, the rest from LEF.
libraries = []
for path in globals()["cells"].split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Kit memories have no drawn layout: their cells stay empty, as the kit's
# own flow leaves them, and the sign-off decks treat them as black boxes.
known = {cell.name for library in libraries for cell in library.each_cell()}
empty = re.compile(globals().get("empty", "^$"))
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in known:
        continue
    if cell.name.startswith(top.name + "_VIA") or cell.name.startswith("VIA"):
        continue
    if empty.fullmatch(cell.name):
        cell.clear()
    elif cell.is_empty():
        missing.append(cell.name)

layout.write(globals()["out"])
print(f"GDS {globals()['out']}: top {top.name}, {len(known)} cells from GDS, {len(missing)} from LEF alone")
for name in missing[:20]:
    print(f"  no layout: {name}")
