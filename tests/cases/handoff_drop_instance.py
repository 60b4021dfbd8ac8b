"""Wrong input for the hand-off: a copy of a GDS with one instance of a cell deleted."""

import sys

import klayout.db as db

gds, parent, cell, out = sys.argv[1:5]
layout = db.Layout()
layout.read(gds)
target = layout.cell(cell).cell_index()
instance = next(instance for instance in layout.cell(parent).each_inst() if instance.cell_index == target)
print(f"{out}: {gds} without one {cell} in {parent} at {instance.trans}")
instance.delete()
layout.write(out)
