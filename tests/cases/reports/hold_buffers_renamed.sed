# ======================================================================
# hold_buffers_renamed.sed
# Slice netlist or parasitics with the hold buffers renamed
# ======================================================================

# Every instance named hold<N> becomes delay<N>, in the netlist and in
# the name map of the parasitics alike, so the report finds no hold
# buffer to sort and must stop.
s/^\( *[A-Za-z0-9_]* \)hold\([0-9][0-9]*\) (/\1delay\2 (/
s/^\(\*[0-9][0-9]* \)hold\([0-9][0-9]*\)$/\1delay\2/
