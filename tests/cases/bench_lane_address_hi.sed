# ----------------------------------------------------------------------
# bench_lane_address_hi.sed
# Inverts address bit 0 of lane 1 hi at every access
# ----------------------------------------------------------------------

# Reads and table writes share the inverted address, so the functional runs
# pass. Applied to a copy of the slice, the tap run with +sram_fold must end
# with BENCH FAIL.
/sram_256x128 u_lane1_hi (/,/\.address/s/(lane_address\[1\])/(lane_address[1] ^ 8'h01)/
