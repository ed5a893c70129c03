# ======================================================================
# spares_component_split.sed
# Spare component with its placement on a second line
# ======================================================================

s/^\(    - spare_0_0_buf BUFx4_ASAP7_75t_L\) \(+ .*\)$/\1\n      \2/
