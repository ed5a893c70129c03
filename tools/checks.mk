# ----------------------------------------------------------------------
# checks.mk
# Reset, scan shift and MBIST simulation checks
# ----------------------------------------------------------------------

# Include this after flow/layout.mk, because the prerequisites below
# name its netlist and DEF files when the rules are read.

TCLSH ?= tclsh

CHECKS_DIR  ?= $(BUILD)/checks
CHECK_CELLS := $(CHECKS_DIR)/cells/cells.v

# Design assertions are left out, because these runs start from unknown
# state on purpose. The testbench runs of make sim keep them.
CHECK_SIM         = $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads $(THREADS) --no-assert
CHECK_SIM_NETLIST = $(CHECK_SIM) -nospecify

# Netlists of both levels: the routed ones where the flow routes the
# level, else the placed ones. The flow names no placed top netlist, so
# that one is written from the DEF. The routed netlists leave out taps,
# fill and decaps, which the flow picks by cell class, so every logic
# cell of the DEF stays in them.
CHECK_NETLIST_dpi_slice ?= $(if $(SLICE_FINAL_DEF),$(SLICE_LAYOUT)/6_final.v,$(SLICE_PLACED_NETLIST))
CHECK_NETLIST_dpi_top   ?= $(if $(TOP_FINAL_DEF),$(TOP_LAYOUT)/6_final.v,$(CHECKS_DIR)/netlists/dpi_top.v)
CHECK_TOP_DEF           ?= $(TOP_PLACED_DEF)
CHECK_SLICE_LEF         ?= $(SLICE_VIEWS)/dpi_slice.lef

# The top's netlist with the slice as RTL, because the reset bench reads
# slice registers by their RTL names.
RESET_X_NETLIST ?= $(CHECK_NETLIST_dpi_top)

# ----------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------

define newline


endef

# Arguments: name, log, line that a pass prints, command.
define check_run
	@mkdir -p $(dir $(2))
	@if $(4) > $(2) 2>&1 && grep -q "$(3)" $(2); then \
	  echo "pass  $(1): $$(grep -h -m1 '$(3)' $(2))"; \
	else \
	  grep -h "FAIL\|ERROR\|rror:" $(2) | head -8; \
	  echo "FAIL  $(1) ($(2))"; exit 1; \
	fi
endef

# Arguments: name, log, line that the failure must print, command.
define check_refuses
	@mkdir -p $(dir $(2))
	@if $(4) > $(2) 2>&1; then \
	  echo "FAIL  $(1): the check took the bad input ($(2))"; exit 1; \
	fi
	@grep -q "$(3)" $(2) || { tail -5 $(2); echo "FAIL  $(1): the check stopped for another reason ($(2))"; exit 1; }
	@echo "pass  $(1): $$(grep -h -m1 '$(3)' $(2))"
endef

# ----------------------------------------------------------------------
# Cell models and netlists
# ----------------------------------------------------------------------

$(CHECK_CELLS): scripts/cell_models.tcl
	@mkdir -p $(@D)
	@$(TCLSH) scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@ L SL R

$(CHECKS_DIR)/netlists/dpi_top.v: $(CHECK_TOP_DEF) $(CHECK_SLICE_LEF) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	@PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(CHECK_SLICE_LEF)" \
	NETLIST_DEF=$(CHECK_TOP_DEF) \
	NETLIST_OUT=$@ \
	$(OPENROAD) -no_init -no_splash -exit scripts/def_netlist.tcl > $(@D)/dpi_top.log 2>&1 \
	  || { tail -5 $(@D)/dpi_top.log; exit 1; }

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

RESET_X_DIR       := $(CHECKS_DIR)/reset_x
RESET_X_SCENARIOS := together tck_stopped staggered
RESET_X_BENCH     := tests/reset_x/reset_x_tb.sv
RESET_X_BAD_TAP   := $(RESET_X_DIR)/selftest/tap_controller.sv

RESET_X_RTL_FILES     = macros/*.v sim/cells/*.v $(RTL_FILES) $(RESET_X_BENCH)
RESET_X_NETLIST_FILES = $(CHECK_CELLS) macros/*.v $(SLICE_FILES) $(RESET_X_NETLIST) $(RESET_X_BENCH)
RESET_X_BAD_FILES     = macros/*.v sim/cells/*.v \
                        $(subst rtl/top/tap_controller.sv,$(RESET_X_BAD_TAP),$(RTL_FILES)) $(RESET_X_BENCH)

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist selftest-reset-x
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	$(foreach scenario,$(RESET_X_SCENARIOS),\
	  $(call check_run,reset_x rtl $(scenario),$(RESET_X_DIR)/rtl/$(scenario).log,RESET X PASS,\
	    $(CHECK_SIM) --top reset_x_tb $(RESET_X_RTL_FILES) +scenario=$(scenario))$(newline))

check-reset-x-netlist: $(RESET_X_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(RESET_X_DIR)/netlist
	@$(TCLSH) scripts/reset_x_probes.tcl $(RESET_X_NETLIST) $(RESET_X_DIR)/netlist/reset_x_probes.svh
	$(foreach scenario,$(RESET_X_SCENARIOS),\
	  $(call check_run,reset_x netlist $(scenario),$(RESET_X_DIR)/netlist/$(scenario).log,RESET X PASS,\
	    $(CHECK_SIM_NETLIST) --top reset_x_tb -DRESET_X_NETLIST +incdir+$(RESET_X_DIR)/netlist \
	    $(RESET_X_NETLIST_FILES) +scenario=$(scenario))$(newline))

# The TAP with a synchronous reset must fail every scenario.
selftest-reset-x:
	@mkdir -p $(dir $(RESET_X_BAD_TAP))
	@cp rtl/top/tap_controller.sv $(RESET_X_BAD_TAP)
	@patch -s $(RESET_X_BAD_TAP) tests/cases/reset_x/tap_sync_reset.patch
	$(foreach scenario,$(RESET_X_SCENARIOS),\
	  $(call check_refuses,selftest-reset-x $(scenario),$(RESET_X_DIR)/selftest/$(scenario).log,RESET X FAIL,\
	    $(CHECK_SIM) --top reset_x_tb $(RESET_X_BAD_FILES) +scenario=$(scenario))$(newline))

# ----------------------------------------------------------------------
# Scan shift and capture through every chain
# ----------------------------------------------------------------------

SCAN_SHIFT_DIR   := $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_BENCH := tests/scan_shift/chip_enable_monitor.sv tests/scan_shift/scan_shift_tb.sv
SCAN_SHIFT_CASES := swapped_si open_si

SCAN_SHIFT_NETLISTS_dpi_slice = $(CHECK_NETLIST_dpi_slice)
SCAN_SHIFT_NETLISTS_dpi_top   = $(CHECK_NETLIST_dpi_top) $(CHECK_NETLIST_dpi_slice)
SCAN_SHIFT_DEFINES_dpi_slice :=
SCAN_SHIFT_DEFINES_dpi_top   := -DSCAN_LEVEL_TOP

# Random patterns for each capture clock. Several patterns let each clock
# gate be seen both open and closed at a capture edge.
SCAN_CAPTURE_PATTERNS ?= 16

# Arguments: folder, top module, netlists, defines, plusargs ahead of the
# trace's own. The chains are traced first, and the simulation runs even
# when the trace finds a fault, so that each judges the netlist on its
# own. The bench shifts, then captures with each clock alone, and every
# macro's chip enable must stay low throughout.
scan_shift = mkdir -p $(1); \
  trace=0; \
  $(TCLSH) scripts/scan_shift_chains.tcl $(2) $(1) $(3) > $(1)/trace.log 2>&1 || trace=1; \
  grep -h "CHAIN ERROR\|scan_shift_chains" $(1)/trace.log; \
  simulation=0; \
  $(CHECK_SIM_NETLIST) --top scan_shift_tb $(4) $(CHECK_CELLS) macros/*.v $(3) $(SCAN_SHIFT_BENCH) \
    +capture_patterns=$(SCAN_CAPTURE_PATTERNS) $(5) $$(cat $(1)/chains.args 2>/dev/null) > $(1)/sim.log 2>&1 || simulation=1; \
  grep -h "SCAN SHIFT\|SCAN CAPTURE PASS\|SCAN CAPTURE FAIL\|SCAN CHIP ENABLE" $(1)/sim.log || tail -5 $(1)/sim.log; \
  test $$trace -eq 0 -a $$simulation -eq 0 && grep -q "SCAN SHIFT PASS" $(1)/sim.log && \
    grep -q "SCAN CAPTURE PASS" $(1)/sim.log && grep -q "SCAN CHIP ENABLE PASS" $(1)/sim.log

.PHONY: check-scan-shift check-scan-shift-slice check-scan-shift-top selftest-scan-shift selftest-scan-capture
check-scan-shift: check-scan-shift-slice check-scan-shift-top

check-scan-shift-slice: $(SCAN_SHIFT_NETLISTS_dpi_slice) $(CHECK_CELLS)
	@$(call scan_shift,$(SCAN_SHIFT_DIR)/dpi_slice,dpi_slice,$(SCAN_SHIFT_NETLISTS_dpi_slice),$(SCAN_SHIFT_DEFINES_dpi_slice))

check-scan-shift-top: $(SCAN_SHIFT_NETLISTS_dpi_top) $(CHECK_CELLS)
	@$(call scan_shift,$(SCAN_SHIFT_DIR)/dpi_top,dpi_top,$(SCAN_SHIFT_NETLISTS_dpi_top),$(SCAN_SHIFT_DEFINES_dpi_top))

# Each case changes a copy of the slice netlist at chain positions taken
# from the trace of the original. Both the trace and the simulation must
# report it.
SCAN_SHIFT_SELFTEST := $(SCAN_SHIFT_DIR)/selftest

selftest-scan-shift: $(CHECK_NETLIST_dpi_slice) $(CHECK_CELLS)
	@mkdir -p $(SCAN_SHIFT_SELFTEST)/original
	@$(TCLSH) scripts/scan_shift_chains.tcl dpi_slice $(SCAN_SHIFT_SELFTEST)/original $(CHECK_NETLIST_dpi_slice) \
	  > $(SCAN_SHIFT_SELFTEST)/original/trace.log
	$(foreach case,$(SCAN_SHIFT_CASES),\
	  @$(TCLSH) scripts/scan_shift_case.tcl $(CHECK_NETLIST_dpi_slice) $(SCAN_SHIFT_SELFTEST)/original/members.txt \
	    tests/cases/scan_shift/$(case).txt $(SCAN_SHIFT_SELFTEST)/$(case).v$(newline)\
	  @if ( $(call scan_shift,$(SCAN_SHIFT_SELFTEST)/$(case),dpi_slice,$(SCAN_SHIFT_SELFTEST)/$(case).v,) ) \
	    > $(SCAN_SHIFT_SELFTEST)/$(case).log 2>&1; then \
	    echo "FAIL  selftest-scan-shift $(case): the check took the bad input"; exit 1; \
	  fi$(newline)\
	  @grep -q "CHAIN ERROR" $(SCAN_SHIFT_SELFTEST)/$(case).log && \
	    grep -q "SCAN SHIFT FAIL" $(SCAN_SHIFT_SELFTEST)/$(case).log || \
	    { echo "FAIL  selftest-scan-shift $(case): not reported by both ($(SCAN_SHIFT_SELFTEST)/$(case).log)"; exit 1; }$(newline)\
	  @echo "pass  selftest-scan-shift $(case): $$(grep -h -m1 'CHAIN ERROR' $(SCAN_SHIFT_SELFTEST)/$(case).log)," \
	    "$$(grep -h -m1 -o 'SCAN SHIFT FAIL.*' $(SCAN_SHIFT_SELFTEST)/$(case).log)"$(newline))

# Two ways to break the rule that a capture cycle pulses one clock. The
# bench pulses both clocks in every capture cycle, which only the bench
# can see. The case moves one hclk flop of the top onto the clk tree: the
# trace must find the missing lockup latches, and the bench, judging by
# the original's map, the flop that captured under clk alone.
SCAN_CAPTURE_SELFTEST := $(SCAN_SHIFT_DIR)/selftest_capture
SCAN_CAPTURE_CASE     := hclk_flop_on_clk
SCAN_CAPTURE_MOVED     = $$(sed -n 's/^clock \([^ ]*\) .*/\1/p' tests/cases/scan_shift/$(SCAN_CAPTURE_CASE).txt)

selftest-scan-capture: $(SCAN_SHIFT_NETLISTS_dpi_top) $(CHECK_CELLS)
	@mkdir -p $(SCAN_CAPTURE_SELFTEST)
	@if ( $(call scan_shift,$(SCAN_CAPTURE_SELFTEST)/both_clocks,dpi_top,$(SCAN_SHIFT_NETLISTS_dpi_top),\
	  $(SCAN_SHIFT_DEFINES_dpi_top) -DSCAN_CAPTURE_BOTH) ) > $(SCAN_CAPTURE_SELFTEST)/both_clocks.log 2>&1; then \
	  echo "FAIL  selftest-scan-capture both_clocks: the check took the bad input"; exit 1; \
	fi
	@! grep -q "CHAIN ERROR" $(SCAN_CAPTURE_SELFTEST)/both_clocks.log && \
	  grep -q "SCAN CAPTURE CHANGED clk alone" $(SCAN_CAPTURE_SELFTEST)/both_clocks/sim.log && \
	  grep -q "SCAN CAPTURE FAIL" $(SCAN_CAPTURE_SELFTEST)/both_clocks.log || \
	  { echo "FAIL  selftest-scan-capture both_clocks: not refused for the capture ($(SCAN_CAPTURE_SELFTEST)/both_clocks.log)"; exit 1; }
	@echo "pass  selftest-scan-capture both_clocks:" \
	  "$$(grep -c 'SCAN CAPTURE CHANGED clk alone' $(SCAN_CAPTURE_SELFTEST)/both_clocks/sim.log) changes of hclk flops under clk," \
	  "$$(grep -h -m1 -o 'SCAN CAPTURE FAIL.*' $(SCAN_CAPTURE_SELFTEST)/both_clocks.log)"
	@mkdir -p $(SCAN_CAPTURE_SELFTEST)/original
	@$(TCLSH) scripts/scan_shift_chains.tcl dpi_top $(SCAN_CAPTURE_SELFTEST)/original $(SCAN_SHIFT_NETLISTS_dpi_top) \
	  > $(SCAN_CAPTURE_SELFTEST)/original/trace.log
	@$(TCLSH) scripts/scan_shift_case.tcl $(CHECK_NETLIST_dpi_top) $(SCAN_CAPTURE_SELFTEST)/original/chain_map.txt \
	  tests/cases/scan_shift/$(SCAN_CAPTURE_CASE).txt $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE).v
	@if ( $(call scan_shift,$(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE),dpi_top,\
	  $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE).v $(CHECK_NETLIST_dpi_slice),$(SCAN_SHIFT_DEFINES_dpi_top),\
	  +chain_map=$(SCAN_CAPTURE_SELFTEST)/original/chain_map.txt) ) > $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE).log 2>&1; then \
	  echo "FAIL  selftest-scan-capture $(SCAN_CAPTURE_CASE): the check took the bad input"; exit 1; \
	fi
	@grep -q "CHAIN ERROR.*$(SCAN_CAPTURE_MOVED).*without a lockup latch" $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE).log && \
	  grep -q "SCAN CAPTURE CHANGED clk alone.*$(SCAN_CAPTURE_MOVED)" $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE)/sim.log && \
	  grep -q "SCAN CAPTURE FAIL" $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE).log || \
	  { echo "FAIL  selftest-scan-capture $(SCAN_CAPTURE_CASE): not reported by both ($(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE).log)"; exit 1; }
	@echo "pass  selftest-scan-capture $(SCAN_CAPTURE_CASE): $$(grep -h -m1 'CHAIN ERROR' $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE).log)," \
	  "$$(grep -h -m1 -o 'SCAN CAPTURE CHANGED.*' $(SCAN_CAPTURE_SELFTEST)/$(SCAN_CAPTURE_CASE)/sim.log)"

# A copy of the slice netlist with the chip enable of one macro tied
# high. The bench must name that macro alone, while shift and capture
# still pass, so that the failure is the chip enable check's own.
SCAN_ENABLE_SELFTEST := $(SCAN_SHIFT_DIR)/selftest_chip_enable
SCAN_ENABLE_CASE     := tests/cases/scan_shift/chip_enable_high.sed
SCAN_ENABLE_MACRO     = $$(sed -n 's/^\# Chip enable of \([^ ]*\) tied high$$/\1/p' $(SCAN_ENABLE_CASE))
SCAN_ENABLE_LOG      := $(SCAN_ENABLE_SELFTEST)/chip_enable_high.log

.PHONY: selftest-scan-chip-enable
selftest-scan-chip-enable: $(CHECK_NETLIST_dpi_slice) $(CHECK_CELLS)
	@rm -rf $(SCAN_ENABLE_SELFTEST)
	@mkdir -p $(SCAN_ENABLE_SELFTEST)
	@sed -f $(SCAN_ENABLE_CASE) $(CHECK_NETLIST_dpi_slice) > $(SCAN_ENABLE_SELFTEST)/chip_enable_high.v
	@! cmp -s $(CHECK_NETLIST_dpi_slice) $(SCAN_ENABLE_SELFTEST)/chip_enable_high.v || \
	  { echo "FAIL  selftest-scan-chip-enable: the case changed nothing in $(CHECK_NETLIST_dpi_slice)"; exit 1; }
	@if ( $(call scan_shift,$(SCAN_ENABLE_SELFTEST)/chip_enable_high,dpi_slice,$(SCAN_ENABLE_SELFTEST)/chip_enable_high.v,) ) \
	  > $(SCAN_ENABLE_LOG) 2>&1; then \
	  echo "FAIL  selftest-scan-chip-enable: the check took the bad input"; exit 1; \
	fi
	@test $$(grep -c "SCAN CHIP ENABLE HIGH" $(SCAN_ENABLE_LOG)) -eq 1 && \
	  grep -q "SCAN CHIP ENABLE HIGH: .*$(SCAN_ENABLE_MACRO)" $(SCAN_ENABLE_LOG) && \
	  grep -q "SCAN CHIP ENABLE FAIL" $(SCAN_ENABLE_LOG) && \
	  grep -q "SCAN SHIFT PASS" $(SCAN_ENABLE_LOG) && grep -q "SCAN CAPTURE PASS" $(SCAN_ENABLE_LOG) || \
	  { echo "FAIL  selftest-scan-chip-enable: not refused for that macro alone ($(SCAN_ENABLE_LOG))"; exit 1; }
	@echo "pass  selftest-scan-chip-enable: $$(grep -h -m1 'SCAN CHIP ENABLE HIGH' $(SCAN_ENABLE_LOG))," \
	  "$$(grep -h -m1 -o 'SCAN CHIP ENABLE FAIL.*' $(SCAN_ENABLE_LOG))"

# ----------------------------------------------------------------------
# MBIST through the TAP
# ----------------------------------------------------------------------

MBIST_DIR   := $(CHECKS_DIR)/mbist
MBIST_BENCH := tests/mbist_netlist/mbist_tb.sv
MBIST_STUCK := tests/cases/mbist_netlist/fakeram_256x128_stuck.v

MBIST_RTL_FILES     = macros/*.v sim/cells/*.v $(RTL_FILES) $(MBIST_BENCH)
MBIST_NETLIST_FILES = $(CHECK_CELLS) macros/*.v $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(MBIST_BENCH)
MBIST_STUCK_FILES   = $(MBIST_STUCK) $(filter-out macros/fakeram_256x128.v,$(wildcard macros/*.v)) \
                      sim/cells/*.v $(RTL_FILES) $(MBIST_BENCH)

.PHONY: check-mbist check-mbist-rtl check-mbist-netlist selftest-mbist
check-mbist: check-mbist-rtl check-mbist-netlist

check-mbist-rtl:
	$(call check_run,mbist rtl,$(MBIST_DIR)/rtl/sim.log,MBIST PASS,\
	  $(CHECK_SIM) --top mbist_tb $(MBIST_RTL_FILES))
	@grep -h "MBIST core cycles" $(MBIST_DIR)/rtl/sim.log

check-mbist-netlist: $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(CHECK_CELLS)
	$(call check_run,mbist netlist,$(MBIST_DIR)/netlist/sim.log,MBIST PASS,\
	  $(CHECK_SIM_NETLIST) --top mbist_tb $(MBIST_NETLIST_FILES))
	@grep -h "MBIST core cycles" $(MBIST_DIR)/netlist/sim.log

# The stuck bit is in u_slice2/u_lane5_hi at 0xA7, and no other macro may
# be reported.
selftest-mbist:
	$(call check_refuses,selftest-mbist,$(MBIST_DIR)/selftest/sim.log,u_slice2/u_lane5_hi fails$(comma) first failing address 0xa7,\
	  $(CHECK_SIM) --top mbist_tb $(MBIST_STUCK_FILES))
	@test $$(grep -c "fails, first failing" $(MBIST_DIR)/selftest/sim.log) -eq 1 || \
	  { echo "FAIL  selftest-mbist: other macros reported"; exit 1; }

# ----------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------

.PHONY: checks selftest-checks
checks: check-reset-x check-scan-shift check-scan-expect check-mbist check-mbist-faults check-mbist-vectors
selftest-checks: selftest-reset-x selftest-scan-shift selftest-scan-capture selftest-scan-chip-enable selftest-scan-expect \
                 selftest-scan-unobserved selftest-mbist selftest-mbist-faults selftest-test-handoff \
                 selftest-handoff-sdc selftest-gds-blocks

help::
	@echo "checks           reset, scan shift and capture, and MBIST simulation checks"
	@echo "                 (check-reset-x, check-scan-shift, check-scan-expect, check-mbist,"
	@echo "                 check-mbist-faults, check-mbist-vectors)"
	@echo "selftest-checks  bad inputs that those checks must refuse"
