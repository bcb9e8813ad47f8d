# GDS of a routed DEF
# klayout -zz -r flow/stream_gds.py -rd design=DEF -rd gds=OUT
#   -rd lefs="TECH CELLS MACROS" -rd layouts="CELLS.gds MACROS.gds" -rd layer_map=MAP

import sys

import klayout.db as db

# Read the design, taking each cell's drawn layout in place of its LEF
config = db.LEFDEFReaderConfiguration()
config.map_file = layer_map
config.lef_files = lefs.split()
config.macro_layout_files = layouts.split()
config.macro_resolution_mode = 2
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
print("stream: read %s, top cell %s" % (design, top.name))

# Stop on a cell that has no drawn layout
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if empty:
    print("stream: no layout for %s" % " ".join(sorted(empty)))
    sys.exit(1)

layout.write(gds)
print("stream: wrote %s with %d cells" % (gds, layout.cells()))
