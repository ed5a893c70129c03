# ======================================================================
# spares_revision_other_driving.sed
# Revision bit ID[3] with both tie cells on its net
# ======================================================================

s/ ( u_ahb\.g_id_revision\\\[3\\\]\.u_revision\.g_low\.u_other H )//
s/^\(    - u_ahb\.g_id_revision\\\[3\\\]\.u_revision\.value\) /\1 ( u_ahb.g_id_revision\\[3\\].u_revision.g_low.u_other H ) /
