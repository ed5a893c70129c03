# ----------------------------------------------------------------------
# eco_proof.mk
# Simulator command of the patch's enable check
# ----------------------------------------------------------------------

POPPY ?= poppy

# Arguments: top module, source files, log. The simulator exits 1 on
# $error, which the check raises when any input value fails.
eco_proof_sim = $(POPPY) sim --top $(1) --timescale 1ns/1ps --seed 1 --threads 1 $(2) > $(3) 2>&1
