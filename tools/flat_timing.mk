# ----------------------------------------------------------------------
# flat_timing.mk
# Flat timing of the top with its slice copies
# ----------------------------------------------------------------------

# Include this after tools/layout.mk, which gives the session command.

FLAT_DIR           ?= $(BUILD)/checks/flat_timing
FLAT_SCRIPT        := scripts/flat_timing.tcl
FLAT_CASES         := tests/cases/flat_timing
FLAT_MODES         ?= func mbist shift capture
FLAT_THREADS       ?= 4
FLAT_PATHS         ?= 10

FLAT_TOP_NETLIST   ?= $(BUILD)/dpi_top/layout/6_final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/dpi_slice/layout/6_final.v

# One extraction serves both corners unless a corner gets its own file.
FLAT_SPEF_TOP      ?= $(BUILD)/dpi_top/layout/6_final.spef
FLAT_SPEF_SLICE    ?= $(BUILD)/dpi_slice/layout/6_final.spef
FLAT_SPEF_TOP_SS   ?= $(FLAT_SPEF_TOP)
FLAT_SPEF_TOP_FF   ?= $(FLAT_SPEF_TOP)
FLAT_SPEF_SLICE_SS ?= $(FLAT_SPEF_SLICE)
FLAT_SPEF_SLICE_FF ?= $(FLAT_SPEF_SLICE)

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# Arguments: folder, label, corner, constraints, top SPEF, slice SPEF.
flat_session = PLATFORM_DIR=$(PLATFORM_DIR) \
  FLAT_MODE=$(2) \
  FLAT_CORNER=$(3) \
  FLAT_SDC=$(4) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_SPEF_TOP=$(5) \
  FLAT_SPEF_SLICE=$(6) \
  FLAT_REPORT_DIR=$(1) \
  FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_PATHS=$(FLAT_PATHS) \
  $(LAYOUT_RUN) $(FLAT_SCRIPT) > $(1)/$(2)_$(3).log 2>&1

# Each corner is a session of its own, because a session with several
# corners mixes their clock latencies. The two corners of a mode run side
# by side, and the modes one after the other.
# Arguments: folder, mode.
flat_corners = { $(call flat_session,$(1),$(2),SS,constraints/dpi_top/$(2).sdc,$(FLAT_SPEF_TOP_SS),$(FLAT_SPEF_SLICE_SS)) & \
  $(call flat_session,$(1),$(2),FF,constraints/dpi_top/$(2).sdc,$(FLAT_SPEF_TOP_FF),$(FLAT_SPEF_SLICE_FF)) & \
  wait; }

# A session passes with two pass lines and its closing line. Anything
# less, a missing log included, counts as a failure.
# Arguments: folder, label, corner.
flat_judge = log=$(1)/$(2)_$(3).log; \
  verdicts=$$(grep -h '^pass  flat timing $(2) $(3): \|^FAIL  flat timing $(2) $(3): ' $$log 2>/dev/null || true); \
  if [ -n "$$verdicts" ]; then echo "$$verdicts"; fi; \
  passes=$$(grep -c '^pass  flat timing $(2) $(3): ' $$log 2>/dev/null || true); \
  if [ "$$passes" != 2 ] || ! grep -q '^flat timing $(2) $(3) complete' $$log 2>/dev/null; then \
    if [ -z "$$verdicts" ]; then \
      grep -h 'ERROR\|rror:' $$log 2>/dev/null | head -5 || true; \
      echo "FAIL  flat timing $(2) $(3): no verdict ($$log)"; \
    fi; \
    failed=$$((failed + 1)); \
  fi

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

.PHONY: help check-flat-timing selftest-flat-timing
help::
	@echo "check-flat-timing     flat timing of the routed top and slices, every mode at SS and FF"
	@echo "selftest-flat-timing  flat timing on bad constraints and parasitics, must fail"

# The routed netlists and parasitics are read as they are and never
# rebuilt from here, so they are no prerequisites.
check-flat-timing: $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_SS.log $(FLAT_DIR)/$(mode)_FF.log)
	@start=$$(date +%s); \
	$(foreach mode,$(FLAT_MODES),$(call flat_corners,$(FLAT_DIR),$(mode)); ) \
	failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,SS FF,$(call flat_judge,$(FLAT_DIR),$(mode),$(corner)); )) \
	grep -h '^compare  flat timing func ' $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log 2>/dev/null || true; \
	grep -h ' complete in ' $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_SS.log $(FLAT_DIR)/$(mode)_FF.log) 2>/dev/null || true; \
	echo "reports in $(FLAT_DIR), $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -gt 0 ]; then \
	  echo "FLAT TIMING FAIL: $$failed of $(words $(FLAT_MODES) $(FLAT_MODES)) sessions"; \
	  exit 1; \
	fi; \
	echo "FLAT TIMING PASS: $(words $(FLAT_MODES) $(FLAT_MODES)) sessions"

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

FLAT_SELFTEST_DIR := $(FLAT_DIR)/selftest
FLAT_CUT_SPEF     := $(FLAT_SELFTEST_DIR)/slice_net_dropped.spef

# The session must exit with an error and be judged a failure, for the
# reason given.
# Arguments: label, corner, constraints, top SPEF, slice SPEF, reason.
flat_refuses = status=0; \
  $(call flat_session,$(FLAT_SELFTEST_DIR),$(1),$(2),$(3),$(4),$(5)) || status=$$?; \
  failed=0; \
  { $(call flat_judge,$(FLAT_SELFTEST_DIR),$(1),$(2)); } > $(FLAT_SELFTEST_DIR)/$(1)_$(2).verdict; \
  if [ $$status -eq 0 ] || [ $$failed -eq 0 ]; then \
    echo "FAIL  selftest-flat-timing $(1): the check took the bad input (exit $$status)"; \
    exit 1; \
  fi; \
  if ! grep -q '$(6)' $(FLAT_SELFTEST_DIR)/$(1)_$(2).verdict; then \
    cat $(FLAT_SELFTEST_DIR)/$(1)_$(2).verdict; \
    echo "FAIL  selftest-flat-timing $(1): the check failed for another reason"; \
    exit 1; \
  fi; \
  echo "pass  selftest-flat-timing $(1): exit $$status, $$(grep -m1 '$(6)' $(FLAT_SELFTEST_DIR)/$(1)_$(2).verdict)"

selftest-flat-timing: $(FLAT_SCRIPT)
	@mkdir -p $(FLAT_SELFTEST_DIR)
	@sed -f $(FLAT_CASES)/slice_net_dropped.sed $(FLAT_SPEF_SLICE_SS) > $(FLAT_CUT_SPEF)
	@$(call flat_refuses,tight_clock,SS,$(FLAT_CASES)/tight_clock.sdc,$(FLAT_SPEF_TOP_SS),$(FLAT_SPEF_SLICE_SS),^FAIL  flat timing tight_clock SS: setup WNS -)
	@$(call flat_refuses,hold_margin,FF,$(FLAT_CASES)/hold_margin.sdc,$(FLAT_SPEF_TOP_FF),$(FLAT_SPEF_SLICE_FF),^FAIL  flat timing hold_margin FF: hold WNS -)
	@$(call flat_refuses,slice_net_dropped,SS,constraints/dpi_top/func.sdc,$(FLAT_SPEF_TOP_SS),$(FLAT_CUT_SPEF),^FAIL  flat timing slice_net_dropped SS: warnings on the parasitics)
	@rm -f $(FLAT_CUT_SPEF)
