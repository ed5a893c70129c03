# ======================================================================
# slice_metal.py
# Patched GDS with one M2 shape added in the slice
# ======================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])

# A metal layer, which the layer check allows, so that only the rule
# on the frozen slice can refuse it
metal = layout.layer(20, 0)
layout.cell("dpi_slice").shapes(metal).insert(db.DBox(0.1, 0.1, 0.3, 0.118))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
