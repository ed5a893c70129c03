# ======================================================================
# revision_open.txt
# A revision bit left without a driver
# ======================================================================

u_ahb.g_id_revision[0].u_revision.g_low.u_tie    L  -                                        u_ahb.g_id_revision[0].u_revision.value
