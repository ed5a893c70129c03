# ======================================================================
# spares_revision_swapped.sed
# Revision pair of IDCODE[28] with its masters swapped
# ======================================================================

# Either branch, so that the case holds for every revision value
/^    - u_tap\.g_idcode_version\\\[0\\\]\.u_revision\.g_high\.u_tie /s/ TIEHIx1_ASAP7_75t_L / TIELOx1_ASAP7_75t_L /
/^    - u_tap\.g_idcode_version\\\[0\\\]\.u_revision\.g_high\.u_other /s/ TIELOx1_ASAP7_75t_L / TIEHIx1_ASAP7_75t_L /
/^    - u_tap\.g_idcode_version\\\[0\\\]\.u_revision\.g_low\.u_tie /s/ TIELOx1_ASAP7_75t_L / TIEHIx1_ASAP7_75t_L /
/^    - u_tap\.g_idcode_version\\\[0\\\]\.u_revision\.g_low\.u_other /s/ TIEHIx1_ASAP7_75t_L / TIELOx1_ASAP7_75t_L /
