# ----------------------------------------------------------------------
# tests.mk
# Routed-netlist tests and test files of the release 1.4 top
# ----------------------------------------------------------------------

# Include this after eco/rtl.mk and the check includes of tools/, whose
# patched copy, check rules and test file rules are run again here.

ECO_NETLIST          ?= $(BUILD)/dpi_top_eco/layout/7_patch.v
ECO_SLICE_NETLIST    ?= $(SLICE_LAYOUT)/6_final.v
ECO_BASE_NETLIST     ?= $(TOP_LAYOUT)/6_final.v
ECO_CHECKS_DIR       := $(BUILD)/checks_eco
ECO_TEST_HANDOFF_DIR := $(BUILD)/eco_test_handoff
ECO_INPUTS           := $(ECO_CHECKS_DIR)/inputs
ECO_TAP_FILE         := $(ECO_TEST_HANDOFF_DIR)/$(notdir $(TAP_FILE))
ECO_BENCH_PACKAGE    := tb/dpi_tb_pkg.sv

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# The checks read copies of the netlists. A copy names no layout file as
# its prerequisite, so that make never rebuilds the frozen layouts or the
# patch behind it, and its date moves only when the netlist changes.
ECO_INPUT_dpi_top     = $(ECO_NETLIST)
ECO_INPUT_dpi_slice   = $(ECO_SLICE_NETLIST)
ECO_INPUT_release_1_3 = $(ECO_BASE_NETLIST)

$(ECO_INPUTS)/%.v: FORCE
	@test -f "$(ECO_INPUT_$*)" || { echo "FAIL  no netlist '$(ECO_INPUT_$*)' for $*"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(ECO_INPUT_$*) $@ || cp $(ECO_INPUT_$*) $@

# ----------------------------------------------------------------------
# Checks and test files
# ----------------------------------------------------------------------

# The rules of make checks and make test-handoff run in a sub-make with
# the patched copy of the sources and the reset bench of that copy, which
# expects the new IDCODE. The other benches compare no revision value.
ECO_TEST_SETTINGS = --no-print-directory \
  RTL_FILES="$(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES))" \
  SLICE_FILES="$(addprefix $(ECO_RTL_DIR)/,$(SLICE_FILES))" \
  TAP_RTL="$(addprefix $(ECO_RTL_DIR)/,$(TAP_RTL))" \
  RESET_X_BENCH=$(ECO_RTL_DIR)/$(RESET_X_BENCH) \
  CHECK_CELLS=$(ECO_CHECKS_DIR)/cells/cells.v \
  CHECK_NETLIST_dpi_slice=$(ECO_INPUTS)/dpi_slice.v \
  TEST_HANDOFF_DIR=$(ECO_TEST_HANDOFF_DIR)

ECO_CHECK_TARGETS := check-reset-x-netlist check-scan-shift check-scan-expect check-mbist-netlist \
                     check-mbist-faults-netlist check-mbist-vectors

# Arguments: TAP file, bench package. The IDCODE of the TAP file must be
# the one that the bench expects.
eco_idcode = ( \
  tap=$$(sed -n 's/^idcode  *0x\([0-9A-Fa-f]*\) *$$/\1/p' $(1) | tr a-f A-F); \
  bench=$$(sed -n "s/.*IDCODE_VALUE *= *32'h\([0-9A-Fa-f_]*\) *;.*/\1/p" $(2) | tr -d _ | tr a-f A-F); \
  if [ -z "$$tap" ] || [ -z "$$bench" ]; then \
    echo "ECO IDCODE FAIL: no IDCODE read from $(1) or from $(2)"; exit 1; \
  elif [ "$$tap" != "$$bench" ]; then \
    echo "ECO IDCODE FAIL: $(1) gives 0x$$tap, $(2) expects 0x$$bench"; exit 1; \
  fi; \
  echo "ECO IDCODE PASS: 0x$$tap in $(1), as $(2) expects" )

.PHONY: eco-checks eco-test-handoff selftest-eco-checks
eco-checks: $(ECO_RTL_STAMP) $(ECO_INPUTS)/dpi_top.v $(ECO_INPUTS)/dpi_slice.v
	@$(MAKE) $(ECO_TEST_SETTINGS) --keep-going CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_NETLIST_dpi_top=$(ECO_INPUTS)/dpi_top.v \
	  $(ECO_CHECK_TARGETS)

eco-test-handoff: $(ECO_RTL_STAMP) $(ECO_INPUTS)/dpi_top.v $(ECO_INPUTS)/dpi_slice.v
	@$(MAKE) $(ECO_TEST_SETTINGS) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_NETLIST_dpi_top=$(ECO_INPUTS)/dpi_top.v test-handoff
	@result=$$( $(call eco_idcode,$(ECO_TAP_FILE),$(ECO_RTL_DIR)/$(ECO_BENCH_PACKAGE))) || \
	  { echo "$$result"; echo "FAIL  eco-test-handoff: IDCODE of the TAP file"; exit 1; }; \
	echo "pass  eco-test-handoff: $$result"

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# The reset check of the patched bench, in one scenario, must refuse the
# release 1.3 top for its IDCODE and for nothing else. The TAP file of
# the patched top must not match the release bench's IDCODE.
ECO_SELFTEST_DIR     := $(ECO_CHECKS_DIR)/selftest
ECO_SELFTEST_LOG     := $(ECO_SELFTEST_DIR)/reset_x/netlist/together.log
ECO_SELFTEST_FINDING := RESET X IDCODE read 1d915001, expected 2d915001

selftest-eco-checks: $(ECO_RTL_STAMP) $(ECO_INPUTS)/release_1_3.v $(ECO_INPUTS)/dpi_top.v $(ECO_INPUTS)/dpi_slice.v
	@rm -rf $(ECO_SELFTEST_DIR)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@if $(MAKE) $(ECO_TEST_SETTINGS) CHECKS_DIR=$(ECO_SELFTEST_DIR) CHECK_NETLIST_dpi_top=$(ECO_INPUTS)/release_1_3.v \
	  RESET_X_SCENARIOS=together check-reset-x-netlist > $(ECO_SELFTEST_DIR)/release_1_3_top.log 2>&1; then \
	  echo "FAIL  selftest-eco-checks release_1_3_top: the check took the release 1.3 top"; exit 1; \
	fi
	@grep -q "$(ECO_SELFTEST_FINDING)" $(ECO_SELFTEST_LOG) && \
	  grep -q "RESET X FAIL: scenario together, 1 findings" $(ECO_SELFTEST_LOG) || \
	  { tail -5 $(ECO_SELFTEST_DIR)/release_1_3_top.log; \
	    echo "FAIL  selftest-eco-checks release_1_3_top: not refused for the IDCODE alone ($(ECO_SELFTEST_LOG))"; exit 1; }
	@echo "pass  selftest-eco-checks release_1_3_top: $$(grep -h -m1 '$(ECO_SELFTEST_FINDING)' $(ECO_SELFTEST_LOG))"
	@$(MAKE) $(ECO_TEST_SETTINGS) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_NETLIST_dpi_top=$(ECO_INPUTS)/dpi_top.v $(ECO_TAP_FILE)
	$(call check_refuses,selftest-eco-checks release_bench_idcode,$(ECO_SELFTEST_DIR)/release_bench_idcode.log,ECO IDCODE FAIL,\
	  $(call eco_idcode,$(ECO_TAP_FILE),$(ECO_BENCH_PACKAGE)))

help::
	@echo "eco-checks       the routed-netlist checks of make checks on the patched top (ECO_NETLIST)"
	@echo "                 with the release 1.3 slice, against the patched sources (build/checks_eco)"
	@echo "eco-test-handoff scan chain lists, TAP file and MBIST vectors of the patched top"
	@echo "                 (build/eco_test_handoff), the TAP file's IDCODE against the patched bench"
	@echo "selftest-eco-checks  the release 1.3 top and the release bench's IDCODE, must be refused"
