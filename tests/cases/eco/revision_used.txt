# ======================================================================
# revision_used.txt
# Other tie cell already drives a load
# ======================================================================

u_ahb.g_id_revision[0].u_revision.g_low.u_tie    L  -                                        u_ahb.g_id_revision[0].u_revision.value
spare_8_7_inv_0                                  A  _08217_                                  spare_8_7_tie_lo
spare_8_7_inv_0                                  Y  eco_case_inv                             -
_09736_                                          A  eco_case_inv                             net2300
u_ahb.g_id_revision[0].u_revision.g_low.u_other  H  u_ahb.g_id_revision[0].u_revision.value  _08217_
