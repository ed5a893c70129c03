# ======================================================================
# spares_counters_bare.sed
# Top with every cluster north of the south strip moved away
# ======================================================================

/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_[1-9][0-9]*_/s/( -\?[0-9]* -\?[0-9]* )/( 900000 900000 )/}
