# GDS merge of a routed block

import klayout.db as db

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.map_file = map_file
lefdef.macro_layout_files = gds_files.split()
lefdef.read_lef_with_def = False

# Read the DEF, which the make rule names with the LEF, GDS and map files
# in KLayout's -rd variables. Every cell and macro that its LEF names
# FOREIGN takes its layout from the GDS files.
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Stop on any placed cell or macro that stayed empty, since its layout was
# not found
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(set(empty))[:10]))

layout.write(out_file)
print("wrote %s: top cell %s, %d cells" % (out_file, top.name, len(list(top.called_cells()))))
