# ======================================================================
# base_shape.py
# Patched GDS with one active shape added
# ======================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])

# Below the first row, where no cell draws active
active = layout.layer(11, 0)
layout.top_cell().shapes(active).insert(db.DBox(0.1, 0.1, 0.3, 0.3))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
