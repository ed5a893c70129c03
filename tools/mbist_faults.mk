# ----------------------------------------------------------------------
# mbist_faults.mk
# MBIST runs with stuck cells planted at known sites
# ----------------------------------------------------------------------

# Include this after tools/checks.mk, whose netlists, cell models, bench
# and MBIST folder the rules below take.

MBIST_FAULTS_DIR      := $(MBIST_DIR)/faults
MBIST_FAULTS_SELFTEST := $(MBIST_FAULTS_DIR)/selftest
MBIST_FAULTS_PLAN     := tests/cases/mbist_netlist/fault_plan.txt
MBIST_FAULTS_TIE      := tests/mbist_netlist/tie_port_loads.tcl
MBIST_FAULTS_TIMEOUT  := 900

MBIST_FAULTS_NETLIST_FILES = $(CHECK_CELLS) macros/*.v $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(MBIST_BENCH)

# ----------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------

# Arguments: name, log, plan, what runs, simulator command with files.
# The macro models plant the plan's cells and the bench judges the
# result registers against the plan. A pass needs the bench's pass line,
# a clean exit and one planted line from a model for every cell of the
# plan.
mbist_faults_check = \
  echo "$(1): plan $(strip $(3)) on $(strip $(4))"; \
  mkdir -p $(dir $(2)); \
  status=0; \
  timeout $(MBIST_FAULTS_TIMEOUT) $(5) +mbist_fault_plan=$(strip $(3)) > $(2) 2>&1 || status=$$?; \
  grep -h "^MBIST plan\|^MBIST macro\|^MBIST done\|^MBIST core cycles\|PLAN ERROR\|rror:" $(2) | sed 's/^/  /'; \
  cells=$$(sed -n 's/^MBIST plan .*: \([0-9][0-9]*\) stuck cells in .*/\1/p' $(2)); \
  planted=$$(grep -c "^MBIST FAULT PLANTED" $(2) || true); \
  if [ $$status -eq 0 ] && grep -q "^MBIST FAULTS PASS" $(2) && [ -n "$$cells" ] && [ "$$cells" -eq "$$planted" ]; then \
    echo "pass  $(1): $$(grep -h -m1 -o 'MBIST FAULTS PASS.*' $(2))"; \
    echo "  not covered: the fail and address bits of macros without a planted cell, which are seen at 0 only"; \
  else \
    echo "FAIL  $(1): exit $$status, $$planted of $${cells:-unknown} planned cells planted ($(2))"; exit 1; \
  fi

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

.PHONY: check-mbist-faults check-mbist-faults-rtl check-mbist-faults-netlist selftest-mbist-faults
check-mbist-faults: check-mbist-faults-rtl check-mbist-faults-netlist

check-mbist-faults-rtl:
	@$(call mbist_faults_check,mbist faults rtl,$(MBIST_FAULTS_DIR)/rtl/sim.log,$(MBIST_FAULTS_PLAN),the RTL,\
	  $(CHECK_SIM) --top mbist_tb $(MBIST_RTL_FILES))

check-mbist-faults-netlist: $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(CHECK_CELLS)
	@$(call mbist_faults_check,mbist faults netlist,$(MBIST_FAULTS_DIR)/netlist/sim.log,$(MBIST_FAULTS_PLAN),\
	  $(CHECK_NETLIST_dpi_top) with $(CHECK_NETLIST_dpi_slice),\
	  $(CHECK_SIM_NETLIST) --top mbist_tb $(MBIST_FAULTS_NETLIST_FILES))

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Each result case holds one bit of a slice's result bus at 0 in a copy
# of the top netlist, between the slice and the TAP. The run without
# faults passes on both copies.
MBIST_FAULTS_CASES := result_fail_stuck result_address_stuck

MBIST_FAULTS_EXPECT_result_fail_stuck    := u_slice1/u_lane5_lo passes, planted first failing address 0x42
MBIST_FAULTS_EXPECT_result_address_stuck := u_slice2/u_vec_hi fails, first failing address 0x43, planted 0xc3
MBIST_FAULTS_EXPECT_plan_bad_line        := fault_plan_bad_line.txt line 3 not parsed

mbist_faults_case_files = $(CHECK_CELLS) macros/*.v $(CHECK_NETLIST_dpi_slice) $(MBIST_FAULTS_SELFTEST)/$(1).v $(MBIST_BENCH)

selftest-mbist-faults: $(CHECK_NETLIST_dpi_slice) $(CHECK_NETLIST_dpi_top) $(CHECK_CELLS)
	@mkdir -p $(MBIST_FAULTS_SELFTEST)
	$(foreach case,$(MBIST_FAULTS_CASES),\
	  @$(TCLSH) $(MBIST_FAULTS_TIE) $(CHECK_NETLIST_dpi_top) tests/cases/mbist_netlist/$(case).txt \
	    $(MBIST_FAULTS_SELFTEST)/$(case).v$(newline)\
	  $(call check_refuses,selftest-mbist-faults $(case),$(MBIST_FAULTS_SELFTEST)/$(case).log,$(MBIST_FAULTS_EXPECT_$(case)),\
	    ( $(call mbist_faults_check,mbist faults $(case),$(MBIST_FAULTS_SELFTEST)/$(case)/sim.log,$(MBIST_FAULTS_PLAN),\
	      $(MBIST_FAULTS_SELFTEST)/$(case).v with $(CHECK_NETLIST_dpi_slice),\
	      $(CHECK_SIM_NETLIST) --top mbist_tb $(call mbist_faults_case_files,$(case))) ))$(newline))
	$(call check_refuses,selftest-mbist-faults plan_bad_line,$(MBIST_FAULTS_SELFTEST)/plan_bad_line.log,$(MBIST_FAULTS_EXPECT_plan_bad_line),\
	  ( $(call mbist_faults_check,mbist faults plan_bad_line,$(MBIST_FAULTS_SELFTEST)/plan_bad_line/sim.log,\
	    tests/cases/mbist_netlist/fault_plan_bad_line.txt,the RTL,$(CHECK_SIM) --top mbist_tb $(MBIST_RTL_FILES)) ))

help::
	@echo "check-mbist-faults     MBIST through the TAP with stuck cells planted in eight macros,"
	@echo "                       on the RTL and on the routed netlists of both levels"
	@echo "selftest-mbist-faults  result bits held at 0 and a bad plan line, which that check must refuse"
