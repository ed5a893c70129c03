# ======================================================================
# vectors_flipped_tdo.sed
# MBIST vectors with the top controller's done bit expected 0
# ======================================================================

/MBIST_RESULT\[0\] done/s/^( *[0-9]+ +P +[01] +[01] +)1 /\10 /
