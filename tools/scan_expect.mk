# ----------------------------------------------------------------------
# scan_expect.mk
# Scan capture against the RTL, and what scan leaves unobserved
# ----------------------------------------------------------------------

# Include this after tools/checks.mk, whose netlists, cell models, scan
# bench and scan_shift call it uses.

SCAN_EXPECT_DIR    := $(CHECKS_DIR)/scan_expect
SCAN_EXPECT_BENCH  := tests/scan_expect/scan_expect_tb.sv
SCAN_EXPECT_SCRIPT := scripts/scan_expect.py

# Patterns per capture clock. The top's netlist and RTL runs take about
# 20 s at 16, so the top runs as many as the slice.
SCAN_EXPECT_PATTERNS_dpi_slice ?= $(SCAN_CAPTURE_PATTERNS)
SCAN_EXPECT_PATTERNS_dpi_top   ?= $(SCAN_CAPTURE_PATTERNS)

SCAN_EXPECT_RTL_dpi_slice = macros/*.v sim/cells/*.v $(SLICE_FILES) $(SCAN_EXPECT_BENCH)
SCAN_EXPECT_RTL_dpi_top   = macros/*.v sim/cells/*.v $(RTL_FILES) $(SCAN_EXPECT_BENCH)

# Arguments: folder, top module, netlists, defines.
# The netlist is shifted and captured by the scan bench, which writes
# each flop's loaded and unloaded value. The RTL gets those values by
# register name, takes one edge of the same clock and is sampled, and
# the script compares flop by flop. Each step runs even after a failed
# one, so that the log shows every step's own result.
scan_expect = mkdir -p $(1); \
  status=0; \
  ( $(call scan_shift,$(1)/netlist,$(2),$(3),$(4),+capture_dump=$(1)/capture_dump.txt) ) \
    > $(1)/netlist.log 2>&1 || status=1; \
  sed 's/^/  netlist: /' $(1)/netlist.log; \
  $(CHECK_SIM) --top scan_expect_tb $(4) $(SCAN_EXPECT_RTL_$(2)) +register_list=$(1)/registers.vcd \
    > $(1)/register_list.log 2>&1 || status=1; \
  grep -q "SCAN EXPECT register list" $(1)/register_list.log || { tail -5 $(1)/register_list.log; status=1; }; \
  $(PYTHON) $(SCAN_EXPECT_SCRIPT) prepare --top $(2) --chain-map $(1)/netlist/chain_map.txt \
    --register-list $(1)/registers.vcd --dump $(1)/capture_dump.txt --out $(1) $(3) || status=1; \
  $(CHECK_SIM) --top scan_expect_tb -DSCAN_EXPECT_ACCESS +incdir+$(1) $(4) $(SCAN_EXPECT_RTL_$(2)) \
    +patterns=$(1)/patterns.txt +results=$(1)/results.txt > $(1)/rtl.log 2>&1 || status=1; \
  grep -h "SCAN EXPECT" $(1)/rtl.log || tail -5 $(1)/rtl.log; \
  $(PYTHON) $(SCAN_EXPECT_SCRIPT) compare --top $(2) --chain-map $(1)/netlist/chain_map.txt \
    --dump $(1)/capture_dump.txt --results $(1)/results.txt --out $(1) || status=1; \
  test $$status -eq 0

.PHONY: check-scan-expect check-scan-expect-slice check-scan-expect-top selftest-scan-expect
check-scan-expect: check-scan-expect-slice check-scan-expect-top

# The X flop lists are targets of their own, which the report of the
# unobserved logic needs.
SCAN_EXPECT_X_dpi_slice := $(SCAN_EXPECT_DIR)/dpi_slice/x_flops.txt
SCAN_EXPECT_X_dpi_top   := $(SCAN_EXPECT_DIR)/dpi_top/x_flops.txt

check-scan-expect-slice $(SCAN_EXPECT_X_dpi_slice) selftest-scan-expect: \
  SCAN_CAPTURE_PATTERNS := $(SCAN_EXPECT_PATTERNS_dpi_slice)
check-scan-expect-top $(SCAN_EXPECT_X_dpi_top): SCAN_CAPTURE_PATTERNS := $(SCAN_EXPECT_PATTERNS_dpi_top)

# Argument: top module.
scan_expect_level = rm -rf $(SCAN_EXPECT_DIR)/$(1); \
  $(call scan_expect,$(SCAN_EXPECT_DIR)/$(1),$(1),$(SCAN_SHIFT_NETLISTS_$(1)),$(SCAN_SHIFT_DEFINES_$(1)))

check-scan-expect-slice: $(SCAN_SHIFT_NETLISTS_dpi_slice) $(CHECK_CELLS)
	@$(call scan_expect_level,dpi_slice)

check-scan-expect-top: $(SCAN_SHIFT_NETLISTS_dpi_top) $(CHECK_CELLS)
	@$(call scan_expect_level,dpi_top)

$(SCAN_EXPECT_X_dpi_slice): $(SCAN_SHIFT_NETLISTS_dpi_slice) $(CHECK_CELLS) $(SCAN_EXPECT_SCRIPT) $(SCAN_EXPECT_BENCH)
	@$(call scan_expect_level,dpi_slice)

$(SCAN_EXPECT_X_dpi_top): $(SCAN_SHIFT_NETLISTS_dpi_top) $(CHECK_CELLS) $(SCAN_EXPECT_SCRIPT) $(SCAN_EXPECT_BENCH)
	@$(call scan_expect_level,dpi_top)

# Each case changes a copy of the slice netlist. flipped_gate changes one
# gate in the D cone of one flop, and the check must name that flop, and
# no other, as mismatched. renamed_flop gives one flop a name that no RTL
# register has, and the check must report it unmapped. read_register_x
# feeds one read register from its macro output past the test-mode
# multiplexer, so that it captures X, which no flop may. Scan shift must
# still pass, so that the failure is the capture comparison's own.
SCAN_EXPECT_SELFTEST := $(SCAN_EXPECT_DIR)/selftest
SCAN_EXPECT_CASES    := tests/cases/scan_expect
SCAN_EXPECT_VICTIM    = $$(sed -n 's/^gate \([^ ]*\) .*/\1/p' $(SCAN_EXPECT_CASES)/flipped_gate.txt)
SCAN_EXPECT_RENAMED   = $$(sed -n 's/^rename [^ ]* \([^ ]*\)$$/\1/p' $(SCAN_EXPECT_CASES)/renamed_flop.txt)
SCAN_EXPECT_X_FLOP    = $$(sed -n 's/^macro \([^ ]*\)$$/\1/p' $(SCAN_EXPECT_CASES)/read_register_x.txt)

# Arguments: case, finding that the failure must print.
define scan_expect_refuses
	@$(PYTHON) $(SCAN_EXPECT_SCRIPT) case --netlist $(CHECK_NETLIST_dpi_slice) --case $(SCAN_EXPECT_CASES)/$(1).txt \
	  --output $(SCAN_EXPECT_SELFTEST)/$(1).v
	@if ( $(call scan_expect,$(SCAN_EXPECT_SELFTEST)/$(1),dpi_slice,$(SCAN_EXPECT_SELFTEST)/$(1).v,) ) \
	  > $(SCAN_EXPECT_SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL  selftest-scan-expect $(1): the check took the bad input"; exit 1; \
	fi
	@grep -qF "$(2)" $(SCAN_EXPECT_SELFTEST)/$(1).log && \
	  grep -q "SCAN EXPECT FAIL" $(SCAN_EXPECT_SELFTEST)/$(1).log && \
	  grep -q "SCAN SHIFT PASS" $(SCAN_EXPECT_SELFTEST)/$(1).log || \
	  { echo "FAIL  selftest-scan-expect $(1): no \"$(2)\" ($(SCAN_EXPECT_SELFTEST)/$(1).log)"; exit 1; }
	@echo "pass  selftest-scan-expect $(1): $$(grep -h -m1 'SCAN EXPECT MISMATCH\|SCAN EXPECT UNMAPPED' $(SCAN_EXPECT_SELFTEST)/$(1).log)," \
	  "$$(grep -h -m1 -o 'SCAN EXPECT FAIL.*' $(SCAN_EXPECT_SELFTEST)/$(1).log)"
endef

selftest-scan-expect: $(CHECK_NETLIST_dpi_slice) $(CHECK_CELLS)
	@rm -rf $(SCAN_EXPECT_SELFTEST)
	@mkdir -p $(SCAN_EXPECT_SELFTEST)
	$(call scan_expect_refuses,flipped_gate,mismatches at $(SCAN_EXPECT_VICTIM)$(comma) 0 unmapped)
	$(call scan_expect_refuses,renamed_flop,SCAN EXPECT UNMAPPED $(SCAN_EXPECT_RENAMED))
	$(call scan_expect_refuses,read_register_x,mismatches at $(SCAN_EXPECT_X_FLOP)$(comma) 0 unmapped flops$(comma) flops with X: 1 in the netlist)

# ----------------------------------------------------------------------
# What scan leaves unobserved
# ----------------------------------------------------------------------

SCAN_UNOBSERVED_SCRIPT := scripts/scan_unobserved.py
SCAN_UNOBSERVED_REPORT := $(BUILD)/reports/scan_unobserved.txt
SCAN_UNOBSERVED_CELLS  := $(BUILD)/reports/scan_unobserved_cells.txt
SCAN_UNOBSERVED_DIR    := $(SCAN_EXPECT_DIR)/selftest_unobserved

# Arguments: slice netlist, top netlist, report, cell list.
scan_unobserved = $(PYTHON) $(SCAN_UNOBSERVED_SCRIPT) --slice-netlist $(1) --top-netlist $(2) \
  --slice-x-flops $(SCAN_EXPECT_X_dpi_slice) --top-x-flops $(SCAN_EXPECT_X_dpi_top) \
  --out $(3) $(if $(4),--cells $(4))

.PHONY: report-scan-unobserved selftest-scan-unobserved
report-scan-unobserved: $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) \
  $(SCAN_EXPECT_X_dpi_slice) $(SCAN_EXPECT_X_dpi_top)
	@$(call scan_unobserved,$(CHECK_NETLIST_dpi_slice),$(CHECK_NETLIST_dpi_top),\
	  $(SCAN_UNOBSERVED_REPORT),$(SCAN_UNOBSERVED_CELLS))

# A missing netlist and a slice without macros must stop the report, and
# neither may give a count of zero.
selftest-scan-unobserved: $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) \
  $(SCAN_EXPECT_X_dpi_slice) $(SCAN_EXPECT_X_dpi_top)
	@rm -rf $(SCAN_UNOBSERVED_DIR)
	@mkdir -p $(SCAN_UNOBSERVED_DIR)
	$(call check_refuses,selftest-scan-unobserved missing_netlist,$(SCAN_UNOBSERVED_DIR)/missing_netlist.log,$(strip \
	  SCAN UNOBSERVED FAIL: netlist $(SCAN_UNOBSERVED_DIR)/missing.v not readable),\
	  $(call scan_unobserved,$(SCAN_UNOBSERVED_DIR)/missing.v,$(CHECK_NETLIST_dpi_top),$(SCAN_UNOBSERVED_DIR)/missing.txt))
	@sed -f tests/cases/scan_expect/no_macros.sed $(CHECK_NETLIST_dpi_slice) > $(SCAN_UNOBSERVED_DIR)/no_macros.v
	@! cmp -s $(CHECK_NETLIST_dpi_slice) $(SCAN_UNOBSERVED_DIR)/no_macros.v
	$(call check_refuses,selftest-scan-unobserved no_macros,$(SCAN_UNOBSERVED_DIR)/no_macros.log,$(strip \
	  SCAN UNOBSERVED FAIL: dpi_slice has no macro instance),\
	  $(call scan_unobserved,$(SCAN_UNOBSERVED_DIR)/no_macros.v,$(CHECK_NETLIST_dpi_top),$(SCAN_UNOBSERVED_DIR)/no_macros.txt))
	@test ! -e $(SCAN_UNOBSERVED_DIR)/missing.txt -a ! -e $(SCAN_UNOBSERVED_DIR)/no_macros.txt || \
	  { echo "FAIL  selftest-scan-unobserved: a report was written"; exit 1; }

help::
	@echo "check-scan-expect  scan capture of both routed levels against the RTL, flop by flop"
	@echo "selftest-scan-expect  that check on a slice netlist with one gate changed, one flop renamed or one"
	@echo "                      read register capturing X, must fail"
	@echo "report-scan-unobserved  logic ending only at macro inputs, and the X flops (reports/scan_unobserved.txt)"
	@echo "selftest-scan-unobserved  that report on a missing netlist and on a slice without macros, must fail"
