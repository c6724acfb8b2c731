"""Layout with long Metal2 wires on gate inputs, for the strict antenna check.

usage: antenna_long_wire.py STDCELL_GDS OUT_GDS

Two inverters of the kit's library are placed, each with a long Metal2
wire on its input A. The first wire ends in a diode (sg13g2_antennanp)
that only a Metal3 bridge joins, so the kit's deck counts the diode and the
strict deck finds a Metal2 ratio of about 580. The second has no diode and
a ratio of about 212, inside the allowance. Wires and instances carry their
names as property 1, as in the flow's merged GDS.
"""

import sys

import klayout.db as db

stdcell_gds, out_gds = sys.argv[1:3]

# Read the kit's cells, then keep only the two that are placed
layout = db.Layout()
layout.read(stdcell_gds)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
top = layout.create_cell("antenna_fault")

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def named(name):
    return layout.properties_id([[1, name]])


def place(cell, name, x, y):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y)), named(name))


def cut(layer, x, y):
    top.shapes(layer).insert(db.Box(x - 95, y - 95, x + 95, y + 95))


def wire(layer, net, x1, y1, x2, y2):
    top.shapes(layer).insert(db.Box(min(x1, x2) - 100, min(y1, y2) - 100, max(x1, x2) + 100, max(y1, y2) + 100),
                             named(net))


# Centre of the inverter's A pin (Metal1) and of the diode's A pin
pin_x, pin_y = 467, 1685
diode_pin_x = 505

# Inverter u_over: 700 um of Metal2, diode joined on Metal3 only
length_over = 700000
place(inverter, "u_over", 0, 0)
cut(via1, pin_x, pin_y)
wire(metal2, "net_over", pin_x, pin_y, pin_x + length_over, pin_y)
bridge_x = pin_x + length_over
diode_x = bridge_x + 3000 - diode_pin_x
cut(via2, bridge_x, pin_y)
wire(metal3, "net_over", bridge_x, pin_y, diode_x + diode_pin_x, pin_y)
cut(via2, diode_x + diode_pin_x, pin_y)
wire(metal2, "net_over", diode_x + diode_pin_x, pin_y, diode_x + diode_pin_x, pin_y)
cut(via1, diode_x + diode_pin_x, pin_y)
place(diode, "diode_over", diode_x, 0)

# Inverter u_note: 255.6 um of Metal2 and no diode, a ratio of about 212
length_note = 255600
row_y = 10080
place(inverter, "u_note", 0, row_y)
cut(via1, pin_x, row_y + pin_y)
wire(metal2, "net_note", pin_x, row_y + pin_y, pin_x + length_note, row_y + pin_y)

# Drop the library's other cells and write the layout
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)
layout.write(out_gds)
print("wrote %s: top cell %s, cells %s" % (out_gds, top.name,
                                          " ".join(sorted(layout.cell(i).name for i in top.called_cells()))))
