# ----------------------------------------------------------------------
# eco_sim.mk
# Simulator commands of the release 1.4 bench runs
# ----------------------------------------------------------------------

POPPY ?= poppy

# Arguments: top module, source files, plusargs, log. The same options
# as make sim and the reset check, on the patched copy of the sources.
eco_bench_sim   = $(POPPY) sim --top $(1) --seed 1 --threads $(THREADS) $(2) $(3) > $(4) 2>&1
eco_reset_x_sim = $(POPPY) sim --top $(1) --timescale 1ns/1ps --seed 1 --threads $(THREADS) --no-assert \
                  $(2) $(3) > $(4) 2>&1
