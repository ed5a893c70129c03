# ======================================================================
# slice_net_dropped.sed
# Slice parasitics with one loaded net left out
# ======================================================================

# Net *1 of the routed slice is a flop output with three loads, so its
# loss must stop the flat timing check.
/^\*D_NET \*1 /,/^\*END/d
