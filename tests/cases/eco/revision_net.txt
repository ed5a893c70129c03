# ======================================================================
# revision_net.txt
# A tie cell takes the net of another bit
# ======================================================================

u_ahb.g_id_revision[0].u_revision.g_low.u_tie    L  -                                        u_ahb.g_id_revision[0].u_revision.value
u_ahb.g_id_revision[0].u_revision.g_low.u_other  H  u_ahb.g_id_revision[1].u_revision.value  _08217_
