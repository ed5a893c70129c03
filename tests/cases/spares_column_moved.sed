# ======================================================================
# spares_column_moved.sed
# Slice with its west column of clusters moved far east
# ======================================================================

/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_[0-9]*_0_/s/( -\?[0-9]* \(-\?[0-9]*\) )/( 900000 \1 )/}
