# ======================================================================
# layout_sdc_missing_port.sdc
# Slice constraints naming a port that does not exist
# ======================================================================

source [file join [file dirname [info script]] .. .. constraints dpi_slice func.sdc]

# res_rules is no port of the slice (res_rule is).
set_load 5.0 [get_ports {res_rules[*]}]
