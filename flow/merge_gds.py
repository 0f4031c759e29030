import sys

import pya


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# Arguments come as KLayout variables (-rd NAME=VALUE); lists are separated by spaces.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
lef_files = globals()["lef_files"].split()
kit_gds = globals()["kit_gds"].split()
layer_map = globals()["layer_map"]

# KIT CELLS
macro_layouts = []
for path in kit_gds:
    layout = pya.Layout()
    layout.read(path)
    macro_layouts.append(layout)

# DESIGN
# Cells come from the kit's GDS alone, never from their LEF views.
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = layer_map
config.macro_resolution_mode = 2
config.macro_layouts = macro_layouts
options = pya.LoadLayoutOptions()
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cells()
if len(top) != 1:
    fail("expected one top cell, found %s" % ", ".join(cell.name for cell in top))
top = top[0]

# MISSING CELLS
# Some SRAM leaf cells are empty in the kit's GDS, so only the placed cells must have shapes.
missing = set()
for index in top.called_cells():
    if design.cell(index).is_ghost_cell():
        missing.add(design.cell(index).name)
for instance in top.each_inst():
    if instance.cell.bbox().empty():
        missing.add(instance.cell.name)
if missing:
    fail("no GDS for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))

design.write(gds_file)
print("wrote %s: top %s, %d cells" % (gds_file, top.name, len(top.called_cells())))
