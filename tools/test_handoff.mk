# ----------------------------------------------------------------------
# test_handoff.mk
# Scan chain, TAP and MBIST vector files for chip integration
# ----------------------------------------------------------------------

# Include this after tools/checks.mk, whose netlists, cell models,
# simulator command and judging macros it uses.

TEST_HANDOFF_DIR   ?= $(BUILD)/test_handoff
TEST_HANDOFF_WORK  := $(CHECKS_DIR)/test_handoff
TEST_HANDOFF_CASES := tests/cases/test_handoff

SCAN_LIST_SLICE := $(TEST_HANDOFF_DIR)/dpi_slice_scan_chains.txt
SCAN_LIST_TOP   := $(TEST_HANDOFF_DIR)/dpi_top_scan_chains.txt
TAP_FILE        := $(TEST_HANDOFF_DIR)/dpi_top_tap.txt
MBIST_VECTORS   := $(TEST_HANDOFF_DIR)/dpi_top_mbist_vectors.txt

TEST_HANDOFF_FILES := $(SCAN_LIST_SLICE) $(SCAN_LIST_TOP) $(TAP_FILE) $(MBIST_VECTORS)

# RTL that the TAP file is read from
TAP_RTL := rtl/top/tap_controller.sv rtl/top/core_control.sv rtl/top/dpi_top.sv rtl/slice/dpi_slice.sv

MBIST_VECTORS_BENCH := tests/test_handoff/mbist_vectors_tb.sv
MBIST_VECTORS_FILES  = $(CHECK_CELLS) macros/*.v $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(MBIST_VECTORS_BENCH)

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

.PHONY: test-handoff
test-handoff: $(TEST_HANDOFF_FILES)
	@echo "test hand-off files in $(TEST_HANDOFF_DIR): $(notdir $(TEST_HANDOFF_FILES))"

$(SCAN_LIST_SLICE): $(CHECK_NETLIST_dpi_slice) scripts/scan_chain_list.tcl scripts/scan_shift_chains.tcl
	@$(TCLSH) scripts/scan_chain_list.tcl dpi_slice $@ $(TEST_HANDOFF_WORK)/dpi_slice $(CHECK_NETLIST_dpi_slice)

$(SCAN_LIST_TOP): $(CHECK_NETLIST_dpi_top) $(CHECK_NETLIST_dpi_slice) scripts/scan_chain_list.tcl scripts/scan_shift_chains.tcl
	@$(TCLSH) scripts/scan_chain_list.tcl dpi_top $@ $(TEST_HANDOFF_WORK)/dpi_top \
	  $(CHECK_NETLIST_dpi_top) $(CHECK_NETLIST_dpi_slice)

$(TAP_FILE): $(TAP_RTL) $(CHECK_NETLIST_dpi_top) $(CHECK_NETLIST_dpi_slice) scripts/tap_registers.tcl
	@$(TCLSH) scripts/tap_registers.tcl $@ $(TAP_RTL) $(CHECK_NETLIST_dpi_top) $(CHECK_NETLIST_dpi_slice)

$(MBIST_VECTORS): $(TAP_FILE) scripts/mbist_vectors.tcl
	@$(TCLSH) scripts/mbist_vectors.tcl $(TAP_FILE) $@

# ----------------------------------------------------------------------
# Replay of the vectors on the routed netlists
# ----------------------------------------------------------------------

.PHONY: check-mbist-vectors
check-mbist-vectors: $(MBIST_VECTORS) $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(CHECK_CELLS)
	$(call check_run,mbist vectors netlist,$(TEST_HANDOFF_WORK)/replay/sim.log,MBIST VECTORS PASS,\
	  $(CHECK_SIM_NETLIST) --top mbist_vectors_tb $(MBIST_VECTORS_FILES) +vectors=$(MBIST_VECTORS))

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

TEST_HANDOFF_SELFTEST := $(TEST_HANDOFF_WORK)/selftest
TAP_CASES             := opcode_expression opcode_twice version_unbuilt update_rising
TAP_CASE_MESSAGE_opcode_expression := cannot parse the constant
TAP_CASE_MESSAGE_opcode_twice      := opcode 1000 is given twice
TAP_CASE_MESSAGE_version_unbuilt   := the IDCODE version idcode_version is not built bit by bit
TAP_CASE_MESSAGE_update_rising     := control is not loaded from control_shift on the falling edge of tck

# Arguments: case.
tap_case_rtl = $(subst rtl/top/tap_controller.sv,$(TEST_HANDOFF_SELFTEST)/$(1)/tap_controller.sv,$(TAP_RTL))

.PHONY: selftest-test-handoff
selftest-test-handoff: $(MBIST_VECTORS) $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(CHECK_CELLS)
	@mkdir -p $(TEST_HANDOFF_SELFTEST)/scan
	@$(TCLSH) scripts/scan_shift_chains.tcl dpi_slice $(TEST_HANDOFF_SELFTEST)/scan/original $(CHECK_NETLIST_dpi_slice) \
	  > $(TEST_HANDOFF_SELFTEST)/scan/original.log
	@$(TCLSH) scripts/scan_shift_case.tcl $(CHECK_NETLIST_dpi_slice) $(TEST_HANDOFF_SELFTEST)/scan/original/members.txt \
	  tests/cases/scan_shift/open_si.txt $(TEST_HANDOFF_SELFTEST)/scan/open_si.v
	$(call check_refuses,selftest-test-handoff scan open_si,$(TEST_HANDOFF_SELFTEST)/scan/open_si.log,CHAIN ERROR 6: open,\
	  $(TCLSH) scripts/scan_chain_list.tcl dpi_slice $(TEST_HANDOFF_SELFTEST)/scan/open_si.txt \
	    $(TEST_HANDOFF_SELFTEST)/scan/open_si $(TEST_HANDOFF_SELFTEST)/scan/open_si.v)
	@grep -q "SCAN LIST ERROR: the trace of dpi_slice reports faults" $(TEST_HANDOFF_SELFTEST)/scan/open_si.log && \
	  test ! -e $(TEST_HANDOFF_SELFTEST)/scan/open_si.txt || \
	  { echo "FAIL  selftest-test-handoff scan open_si: not refused by the list, or a list written"; exit 1; }
	$(foreach case,$(TAP_CASES),\
	  @mkdir -p $(TEST_HANDOFF_SELFTEST)/$(case)$(newline)\
	  @sed -f $(TEST_HANDOFF_CASES)/tap_$(case).sed rtl/top/tap_controller.sv > $(TEST_HANDOFF_SELFTEST)/$(case)/tap_controller.sv$(newline)\
	  @! cmp -s rtl/top/tap_controller.sv $(TEST_HANDOFF_SELFTEST)/$(case)/tap_controller.sv || \
	    { echo "FAIL  selftest-test-handoff tap $(case): the case changes nothing"; exit 1; }$(newline)\
	  $(call check_refuses,selftest-test-handoff tap $(case),$(TEST_HANDOFF_SELFTEST)/$(case)/tap.log,TAP ERROR: $(TAP_CASE_MESSAGE_$(case)),\
	    $(TCLSH) scripts/tap_registers.tcl $(TEST_HANDOFF_SELFTEST)/$(case)/tap.txt $(call tap_case_rtl,$(case)) \
	      $(CHECK_NETLIST_dpi_top) $(CHECK_NETLIST_dpi_slice))$(newline))
	@mkdir -p $(TEST_HANDOFF_SELFTEST)/netlist_width
	@sed -f $(TEST_HANDOFF_CASES)/top_netlist_control_bit.sed $(CHECK_NETLIST_dpi_top) > $(TEST_HANDOFF_SELFTEST)/netlist_width/dpi_top.v
	$(call check_refuses,selftest-test-handoff tap netlist_width,$(TEST_HANDOFF_SELFTEST)/netlist_width/tap.log,TAP ERROR: dpi_top u_tap.control_shift: 5 in the routed netlist$(comma) 6 in the RTL,\
	  $(TCLSH) scripts/tap_registers.tcl $(TEST_HANDOFF_SELFTEST)/netlist_width/tap.txt $(TAP_RTL) \
	    $(TEST_HANDOFF_SELFTEST)/netlist_width/dpi_top.v $(CHECK_NETLIST_dpi_slice))
	@mkdir -p $(TEST_HANDOFF_SELFTEST)/vectors
	@sed -E -f $(TEST_HANDOFF_CASES)/vectors_flipped_tdo.sed $(MBIST_VECTORS) > $(TEST_HANDOFF_SELFTEST)/vectors/flipped_tdo.txt
	@{ diff $(MBIST_VECTORS) $(TEST_HANDOFF_SELFTEST)/vectors/flipped_tdo.txt || true; } | sed -n 's/^> *\([0-9]*\) .*/\1/p' \
	  > $(TEST_HANDOFF_SELFTEST)/vectors/flipped_cycle.txt
	@test $$(wc -l < $(TEST_HANDOFF_SELFTEST)/vectors/flipped_cycle.txt) -eq 1 || \
	  { echo "FAIL  selftest-test-handoff vectors flipped_tdo: the case does not change exactly one cycle"; exit 1; }
	$(call check_refuses,selftest-test-handoff vectors flipped_tdo,$(TEST_HANDOFF_SELFTEST)/vectors/flipped_tdo.log,MBIST VECTORS FAIL: 1 of,\
	  $(CHECK_SIM_NETLIST) --top mbist_vectors_tb $(MBIST_VECTORS_FILES) +vectors=$(TEST_HANDOFF_SELFTEST)/vectors/flipped_tdo.txt)
	@grep -q "MBIST VECTORS MISMATCH cycle $$(cat $(TEST_HANDOFF_SELFTEST)/vectors/flipped_cycle.txt):" \
	  $(TEST_HANDOFF_SELFTEST)/vectors/flipped_tdo.log || \
	  { echo "FAIL  selftest-test-handoff vectors flipped_tdo: the changed cycle is not the one reported"; exit 1; }
	@head -n 500 $(MBIST_VECTORS) > $(TEST_HANDOFF_SELFTEST)/vectors/truncated.txt
	$(call check_refuses,selftest-test-handoff vectors truncated,$(TEST_HANDOFF_SELFTEST)/vectors/truncated.log,without its end line,\
	  $(CHECK_SIM_NETLIST) --top mbist_vectors_tb $(MBIST_VECTORS_FILES) +vectors=$(TEST_HANDOFF_SELFTEST)/vectors/truncated.txt)

help::
	@echo "test-handoff     scan chain lists of both levels, TAP file and MBIST vectors"
	@echo "                 for chip integration, in build/test_handoff"
	@echo "check-mbist-vectors    MBIST vectors replayed on the routed netlists, tdo compared"
	@echo "selftest-test-handoff  broken chain, bad opcode table and bad vectors, must fail"
