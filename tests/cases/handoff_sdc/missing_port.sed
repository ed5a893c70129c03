# ======================================================================
# missing_port.sed
# Hand-off constraints naming a result port the top lacks
# ======================================================================

# The renamed port matches nothing, so loading the constraints must
# stop the check.
s/\[get_ports m_res_ready\]/[get_ports m_res_accept]/
