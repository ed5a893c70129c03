# ======================================================================
# spares_master_unknown.sed
# Spare inverter of a master that no LEF holds
# ======================================================================

s/^\(    - spare_0_0_inv_0\) INVx2_ASAP7_75t_L /\1 INVx2_ASAP7_75t_Q /
