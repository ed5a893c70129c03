# ======================================================================
# spares_connection_unparsed.sed
# Net connection with an option inside its parentheses
# ======================================================================

s/( spare_0_0_buf A )/( spare_0_0_buf A + SYNTHESIZED )/
