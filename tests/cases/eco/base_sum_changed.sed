# ======================================================================
# base_sum_changed.sed
# One digit of the top DEF's recorded sum changed
# ======================================================================
/dpi_top\/layout\/6_final\.def/s/^1bcc/0bcc/
