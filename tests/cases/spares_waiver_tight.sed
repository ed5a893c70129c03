# ======================================================================
# spares_waiver_tight.sed
# Top with one TAP result register moved far east
# ======================================================================

/^COMPONENTS /,/^END COMPONENTS/{/^    - u_tap\.result_shift\\\[0\\\]\$_DFF_P_ /s/( -\?[0-9]* \(-\?[0-9]*\) )/( 900000 \1 )/}
