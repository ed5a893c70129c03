# ======================================================================
# tap_version_unbuilt.sed
# IDCODE version bits built from the wrong constant bits
# ======================================================================

s/(IDCODE_VALUE\[28 + index\])/(IDCODE_VALUE[27 + index])/
