# ======================================================================
# top_renamed.py
# Patched GDS with its top cell renamed
# ======================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])

layout.top_cell().name = "dpi_top_eco"

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
