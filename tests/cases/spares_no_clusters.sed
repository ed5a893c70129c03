# ======================================================================
# spares_no_clusters.sed
# Layout with every spare cell taken out
# ======================================================================

/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_/d}
