# ======================================================================
# cell_moved.py
# Patched GDS with one inverter moved
# ======================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])

# The lowest inverter of the top moves 1 um east, half a gate pitch off
# its old gates.
inverters = [instance for instance in layout.top_cell().each_inst() if instance.cell.name == "INVx2_ASAP7_75t_L"]
lowest = min(inverters, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
lowest.transform(db.DTrans(db.DVector(1.0, 0.0)))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
