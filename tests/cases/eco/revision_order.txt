# ======================================================================
# revision_order.txt
# Other tie cell takes a bit before its release
# ======================================================================

u_ahb.g_id_revision[0].u_revision.g_low.u_other  H  u_ahb.g_id_revision[0].u_revision.value  _08217_
u_ahb.g_id_revision[0].u_revision.g_low.u_tie    L  -                                        u_ahb.g_id_revision[0].u_revision.value
