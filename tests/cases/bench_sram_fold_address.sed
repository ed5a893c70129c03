# ----------------------------------------------------------------------
# bench_sram_fold_address.sed
# Folds every macro's address bit 0 in inverted
# ----------------------------------------------------------------------

# Applied to a copy of the collar, the tap run with +sram_fold must end with BENCH FAIL.
s/assign ram_fold = ram_data ^ WIDTH'({ram_select, ram_write, ram_address});/assign ram_fold = ram_data ^ WIDTH'({ram_select, ram_write, ram_address ^ 8'h01});/
