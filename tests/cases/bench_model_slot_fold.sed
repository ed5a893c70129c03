# ----------------------------------------------------------------------
# bench_model_slot_fold.sed
# Drops flow_id[19:16] from the reference model's slot fold
# ----------------------------------------------------------------------

# Applied to a copy of the model, the eviction run must end with BENCH FAIL.
s/return flow\[7:0\] ^ flow\[15:8\] ^ {4'b0000, flow\[19:16\]};/return flow[7:0] ^ flow[15:8];/
