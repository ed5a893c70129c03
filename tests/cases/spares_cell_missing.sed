# ======================================================================
# spares_cell_missing.sed
# Cluster without its XOR gate
# ======================================================================

/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_0_0_xor2 /d}
