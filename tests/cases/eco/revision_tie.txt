# ======================================================================
# revision_tie.txt
# Tie cell of a bit moved onto another net
# ======================================================================

u_ahb.g_id_revision[0].u_revision.g_low.u_tie    L  u_ahb.g_id_revision[1].u_revision.value  u_ahb.g_id_revision[0].u_revision.value
