# ----------------------------------------------------------------------
# reports.mk
# Hold buffer and clock tree reports, routed levels
# ----------------------------------------------------------------------

# Include this after tools/layout.mk, which gives the session command,
# and tools/checks.mk, which gives check_refuses.

REPORTS_DIR     ?= $(BUILD)/reports
REPORTS_THREADS ?= 2
REPORTS_CASES   := tests/cases/reports
REPORT_CORNERS  := SS FF
CLOCK_CORNERS   := TT SS FF

HOLD_RECORDS    := $(REPORTS_DIR)/hold_buffers
HOLD_MODES      ?= func mbist shift capture
HOLD_REPORT     := $(REPORTS_DIR)/hold_buffers.txt

CLOCK_RECORDS   := $(REPORTS_DIR)/clock_trees
CLOCK_MODES     ?= func shift
CLOCK_REPORT    := $(REPORTS_DIR)/clock_trees.txt

# The router names every buffer of its hold repair hold<N>.
HOLD_BUFFER_PATTERN ?= ^hold[0-9]+$$

# The flow finishes its hold repair at 8 ps of slack, and at the SRAM
# inputs with 21 ps of uncertainty in place of the constraints' 8 ps,
# which is 21 ps in the constraints' terms (flow/route_settings.tcl).
HOLD_FLOW_MARGIN      := 8
HOLD_FLOW_SRAM_MARGIN := 21

# The router warns of the slices' scan pins that case analysis ties at
# the top (STA-3793), which the layout hooks also let pass.
REPORT_TOLERATED := STA-3793

REPORT_SLICE_NETLIST ?= $(BUILD)/dpi_slice/layout/6_final.v
REPORT_TOP_NETLIST   ?= $(BUILD)/dpi_top/layout/6_final.v
REPORT_SLICE_SPEF    ?= $(BUILD)/dpi_slice/layout/6_final.spef
REPORT_TOP_SPEF      ?= $(BUILD)/dpi_top/layout/6_final.spef
REPORT_SLICE_VIEWS   ?= $(BUILD)/dpi_slice/views

SLICE_CLOCKS := clk
TOP_CLOCKS   := clk hclk tck

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# Arguments: script, scope, mode, corner, constraints, record, slice
# SPEF, slice netlist, clocks.
report_session = PLATFORM_DIR=$(PLATFORM_DIR) \
  REPORT_SCOPE=$(2) \
  REPORT_MODE=$(3) \
  REPORT_CORNER=$(4) \
  REPORT_SDC=$(5) \
  REPORT_OUTPUT=$(6) \
  REPORT_CLOCKS="$(9)" \
  REPORT_THREADS=$(REPORTS_THREADS) \
  REPORT_TOLERATED='$(REPORT_TOLERATED)' \
  HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' \
  REPORT_SLICE_NETLIST=$(8) \
  REPORT_TOP_NETLIST=$(REPORT_TOP_NETLIST) \
  REPORT_SLICE_SPEF=$(7) \
  REPORT_TOP_SPEF=$(REPORT_TOP_SPEF) \
  REPORT_SLICE_VIEWS=$(REPORT_SLICE_VIEWS) \
  $(LAYOUT_RUN) $(1)

# A session counts only with its closing line and a closed record.
# Arguments: script, scope, mode, corner, records folder.
report_run = record=$(5)/$(2)_$(3)_$(4).txt; log=$(5)/$(2)_$(3)_$(4).log; \
  if [ $(2) = slice ]; then level=dpi_slice; clocks="$(SLICE_CLOCKS)"; else level=dpi_top; clocks="$(TOP_CLOCKS)"; fi; \
  status=0; \
  $(call report_session,$(1),$(2),$(3),$(4),constraints/$$level/$(3).sdc,$$record,$(REPORT_SLICE_SPEF),$(REPORT_SLICE_NETLIST),$$clocks) > $$log 2>&1 || status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q ' complete in ' $$log || ! grep -q '^end' $$record 2>/dev/null; then \
    grep -h '^FAIL\|ERROR\|rror:' $$log | head -5; \
    echo "FAIL  session $(2) $(3) $(4): exit $$status ($$log)"; \
    exit 1; \
  fi; \
  echo "ran   $$(grep -h ' complete in ' $$log)"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

.PHONY: help report-hold-buffers report-clock-trees selftest-reports
help::
	@echo "report-hold-buffers  hold buffers of both routed levels by protected endpoint"
	@echo "report-clock-trees   clock insertion delay, skew and depth, slice, top and flat"
	@echo "selftest-reports     those reports on bad inputs, must fail"

# The routed netlists and parasitics are read as they are and never
# rebuilt from here, so they are no prerequisites.
report-hold-buffers: scripts/hold_buffers.tcl scripts/hold_buffers.py scripts/timing_scope.tcl
	@mkdir -p $(HOLD_RECORDS)
	@rm -f $(HOLD_RECORDS)/*.txt $(HOLD_RECORDS)/*.log $(HOLD_REPORT)
	@set -e; \
	for scope in slice top; do \
	  for mode in $(HOLD_MODES); do \
	    for corner in $(REPORT_CORNERS); do \
	      $(call report_run,scripts/hold_buffers.tcl,$${scope},$${mode},$${corner},$(HOLD_RECORDS)); \
	    done; \
	  done; \
	done
	@echo "not run: the TT corner, and the flat scope, where the hold buffers are those of the two levels"
	@$(PYTHON) scripts/hold_buffers.py --build $(BUILD) --output $(HOLD_REPORT) \
	  --margin $(HOLD_FLOW_MARGIN) --sram-margin $(HOLD_FLOW_SRAM_MARGIN) $(HOLD_RECORDS)/*.txt

report-clock-trees: scripts/clock_trees.tcl scripts/clock_trees.py scripts/timing_scope.tcl
	@mkdir -p $(CLOCK_RECORDS)
	@rm -f $(CLOCK_RECORDS)/*.txt $(CLOCK_RECORDS)/*.log $(CLOCK_REPORT)
	@set -e; \
	for scope in slice top flat; do \
	  for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	      $(call report_run,scripts/clock_trees.tcl,$${scope},$${mode},$${corner},$(CLOCK_RECORDS)); \
	    done; \
	  done; \
	done
	@echo "not run: the modes $(filter-out $(CLOCK_MODES),func mbist shift capture)"
	@$(PYTHON) scripts/clock_trees.py --build $(BUILD) --output $(CLOCK_REPORT) $(CLOCK_RECORDS)/*.txt

# ----------------------------------------------------------------------
# Hold margins
# ----------------------------------------------------------------------

# Hold slack of every endpoint at FF under each parasitics source that the
# flow repairs on, against sign-off's own extraction of the same layout.
# The layouts are timed with the constraints they were signed off with:
# those of MARGIN_COMMIT where it is given, else the working tree's.
MARGIN_RECORDS := $(REPORTS_DIR)/hold_margins
MARGIN_REPORT  := $(REPORTS_DIR)/hold_margins.txt
MARGIN_SOURCES := placement global_route global_reroute extracted signoff
MARGIN_COMMIT  ?=
MARGIN_SDC_DIR := $(if $(MARGIN_COMMIT),$(MARGIN_RECORDS)/constraints_$(MARGIN_COMMIT),.)

# Arguments: scope, level, source.
margin_spef = $(if $(filter extracted,$(3)),$(BUILD)/$(2)/layout/6_final.spef,$(if $(filter signoff,$(3)),$(call BUDGET_PARASITICS,$(2))))

.PHONY: report-hold-margins
help::
	@echo "report-hold-margins  hold estimates of the flow against sign-off's extraction, by class"

report-hold-margins: scripts/hold_margins.tcl scripts/hold_margins.py scripts/read_kit.tcl
	@rm -rf $(MARGIN_RECORDS)
	@mkdir -p $(MARGIN_RECORDS)
	$(if $(MARGIN_COMMIT),@mkdir -p $(MARGIN_SDC_DIR) && git archive $(MARGIN_COMMIT) constraints | tar -x -C $(MARGIN_SDC_DIR))
	@set -e; \
	$(foreach scope,slice top,$(foreach source,$(MARGIN_SOURCES),\
	  log=$(MARGIN_RECORDS)/$(scope)_$(source).log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_SCOPE=$(scope) REPORT_SOURCE=$(source) \
	  REPORT_MODES="$(HOLD_MODES)" REPORT_CORNER=FF REPORT_LAYOUT=$(BUILD)/dpi_$(scope)/layout \
	  REPORT_SDC_DIR=$(MARGIN_SDC_DIR)/constraints/dpi_$(scope) \
	  REPORT_SPEF=$(call margin_spef,$(scope),dpi_$(scope),$(source)) REPORT_SLICE_VIEWS=$(REPORT_SLICE_VIEWS) \
	  REPORT_OUTPUT=$(MARGIN_RECORDS) REPORT_THREADS=$(REPORTS_THREADS) REPORT_TOLERATED='$(REPORT_TOLERATED)' \
	  $(LAYOUT_RUN) scripts/hold_margins.tcl > $$log 2>&1 || { grep -h '^FAIL' $$log; echo "FAIL  session $(scope) $(source) ($$log)"; exit 1; }; \
	  grep -q ' complete in ' $$log || { echo "FAIL  session $(scope) $(source) did not end ($$log)"; exit 1; }; \
	  echo "ran   $$(grep -h ' complete in ' $$log)";))
	@$(PYTHON) scripts/hold_margins.py --build $(BUILD) --output $(MARGIN_REPORT) \
	  --signoff-timing slice=$(BUILD)/signoff/dpi_slice/timing --signoff-timing top=$(BUILD)/signoff/dpi_top/timing \
	  --kit $(PLATFORM_DIR) \
	  --derate-sdc $(MARGIN_SDC_DIR)/constraints/dpi_slice/environment.sdc \
	  --derate-sdc $(MARGIN_SDC_DIR)/constraints/dpi_top/environment.sdc $(MARGIN_RECORDS)/*.txt
	@echo "report $(MARGIN_REPORT)"

# ----------------------------------------------------------------------
# Slice hold budgets
# ----------------------------------------------------------------------

# The slice's minimum pin delays are read off a signed-off top, which is
# built on the slice itself, so they are derived on demand and committed,
# and no build makes them. Sign-off's port budgets of the slice get each
# pin's figure before the margin, which the constraints stay under. The
# margin is derived in the specification, section 11.5.
BUDGET_RECORDS   := $(REPORTS_DIR)/slice_budgets
BUDGET_MODES     := func mbist shift capture
BUDGET_MARGIN    := 10
BUDGET_HOLD_UNC  := 8
BUDGET_OUTPUT    ?= constraints/dpi_slice/hold_budgets.sdc
BUDGET_SIGNOFF   ?= signoff/dpi_slice_budgets.toml
BUDGET_PERIODS   := func=0.941 mbist=0.941 shift=10 capture=10
BUDGET_PARASITICS = $(BUILD)/signoff/$(1)/parasitics/FF.spef

# Every budget step times both levels on sign-off's FF extraction.
BUDGET_STEPS := slice-budgets slice-budget-floor check-slice-budgets
$(BUDGET_STEPS): REPORT_TOP_SPEF   = $(call BUDGET_PARASITICS,dpi_top)
$(BUDGET_STEPS): REPORT_SLICE_SPEF = $(call BUDGET_PARASITICS,dpi_slice)
$(BUDGET_STEPS): scripts/slice_budgets.tcl scripts/slice_budgets.py scripts/timing_scope.tcl

# The scan outputs' paths at the top end at its scan ports, where the
# top's hold repair cannot aim at a budget, so they keep 0 ps.
BUDGET_UNBUDGETED := scan_out
BUDGET_FLOOR      ?= constraints/dpi_top/slice_budget_floor.sdc

# Every session runs, and the count of those that failed is left in
# "failed". Argument: records folder.
budget_sessions = failed=0; \
  for mode in $(BUDGET_MODES); do \
    ( $(call report_run,scripts/slice_budgets.tcl,top,$${mode},FF,$(1)) ) || failed=$$((failed + 1)); \
  done; \
  ( $(call report_run,scripts/slice_budgets.tcl,slice,func,FF,$(1)) ) || failed=$$((failed + 1))

# A fresh folder of records, failing on any failed session. Argument:
# records folder.
define budget_records
	mkdir -p $(1) && rm -f $(1)/*.txt $(1)/*.log; \
	$(call budget_sessions,$(1)); \
	test $$failed -eq 0
endef

.PHONY: slice-budgets
help::
	@echo "slice-budgets    slice pin hold budgets from the signed-off top of BUILD"

slice-budgets:
	@$(call budget_records,$(BUDGET_RECORDS))
	@$(PYTHON) scripts/slice_budgets.py --margin $(BUDGET_MARGIN) --uncertainty $(BUDGET_HOLD_UNC) \
	  --run $(notdir $(BUILD)) --output $(BUDGET_OUTPUT) --budgets $(BUDGET_SIGNOFF) \
	  $(addprefix --unbudgeted ,$(BUDGET_UNBUDGETED)) \
	  $(addprefix --period ,$(BUDGET_PERIODS)) $(BUDGET_RECORDS)/*.txt

# The top's hold targets at the slice pins, from the committed budgets and
# a routed top of BUILD laid out without them. Like the budgets, they are
# derived on demand and committed.
.PHONY: slice-budget-floor
help::
	@echo "slice-budget-floor  hold targets of the top's repair at the slice pins, from the top of BUILD"

slice-budget-floor:
	@$(call budget_records,$(BUDGET_RECORDS))
	@$(PYTHON) scripts/slice_budgets.py --check $(BUDGET_CHECK_SDC) --floor $(BUDGET_FLOOR) \
	  --uncertainty $(BUDGET_HOLD_UNC) --run $(notdir $(BUILD)) $(BUDGET_RECORDS)/*.txt

# ----------------------------------------------------------------------
# Slice budget check
# ----------------------------------------------------------------------

# Every slice pin's committed minimum delay against what the routed top
# gives it at FF in every mode, hold buffers included and without margin,
# on sign-off's extraction of both levels. make signoff runs it after the
# command, which writes that extraction.
BUDGET_CHECK_DIR ?= $(BUILD)/checks/slice_budgets
BUDGET_CHECK_SDC ?= constraints/dpi_slice/hold_budgets.sdc

# Arguments: committed budgets, records.
budget_check = $(PYTHON) scripts/slice_budgets.py --check $(1) --uncertainty $(BUDGET_HOLD_UNC) \
  $(addprefix --mode ,$(BUDGET_MODES)) $(2)

.PHONY: check-slice-budgets
help::
	@echo "check-slice-budgets  slice pin budgets against the routed top, every mode at FF"

check-slice-budgets:
	@mkdir -p $(BUDGET_CHECK_DIR)
	@rm -f $(BUDGET_CHECK_DIR)/*.txt $(BUDGET_CHECK_DIR)/*.log
	@$(call budget_sessions,$(BUDGET_CHECK_DIR)); \
	if [ $$failed -gt 0 ]; then \
	  echo "SLICE BUDGETS FAIL: $$failed of $(words $(BUDGET_MODES) slice) sessions"; \
	  exit 1; \
	fi
	@$(call budget_check,$(BUDGET_CHECK_SDC),$(BUDGET_CHECK_DIR)/*.txt)

# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

REPORTS_SELFTEST := $(REPORTS_DIR)/selftest

# Arguments: script, scope, mode, corner, constraints, name, slice SPEF,
# slice netlist.
report_case = $(call report_session,$(1),$(2),$(3),$(4),$(5),$(REPORTS_SELFTEST)/$(6).txt,$(7),$(8),$(SLICE_CLOCKS))

# The budget check's sessions run once on the flow's own extraction, and
# each case then changes the budgets or the records.
BUDGET_SELFTEST := $(REPORTS_SELFTEST)/slice_budgets
BUDGET_RECORDS_SELFTEST := $(BUDGET_SELFTEST)/records

selftest-reports: scripts/hold_buffers.tcl scripts/hold_buffers.py scripts/clock_trees.tcl scripts/clock_trees.py \
                  scripts/slice_budgets.tcl scripts/slice_budgets.py
	@mkdir -p $(REPORTS_SELFTEST)
	@sed -f $(REPORTS_CASES)/hold_buffers_renamed.sed $(REPORT_SLICE_NETLIST) > $(REPORTS_SELFTEST)/no_hold_buffers.v
	@sed -f $(REPORTS_CASES)/hold_buffers_renamed.sed $(REPORT_SLICE_SPEF) > $(REPORTS_SELFTEST)/no_hold_buffers.spef
	$(call check_refuses,selftest-reports no hold buffers,$(REPORTS_SELFTEST)/no_hold_buffers.log,so there are no hold buffers to sort,\
	  $(call report_case,scripts/hold_buffers.tcl,slice,func,FF,constraints/dpi_slice/func.sdc,no_hold_buffers,$(REPORTS_SELFTEST)/no_hold_buffers.spef,$(REPORTS_SELFTEST)/no_hold_buffers.v))
	$(call check_refuses,selftest-reports clock without sinks,$(REPORTS_SELFTEST)/clock_without_sinks.log,FAIL  clock trees slice func SS: clock clk has no sinks,\
	  $(call report_case,scripts/clock_trees.tcl,slice,func,SS,$(REPORTS_CASES)/clock_without_sinks.sdc,clock_without_sinks,$(REPORT_SLICE_SPEF),$(REPORT_SLICE_NETLIST)))
	$(call check_refuses,selftest-reports missing parasitics,$(REPORTS_SELFTEST)/missing_parasitics.log,FAIL  clock trees slice func SS: missing input,\
	  $(call report_case,scripts/clock_trees.tcl,slice,func,SS,constraints/dpi_slice/func.sdc,missing_parasitics,$(REPORTS_SELFTEST)/absent.spef,$(REPORT_SLICE_NETLIST)))
	$(call check_refuses,selftest-reports cut hold record,$(REPORTS_SELFTEST)/cut_hold_record.log,FAIL  report hold buffers: .*the record is incomplete,\
	  $(PYTHON) scripts/hold_buffers.py --build $(BUILD) --output $(REPORTS_SELFTEST)/cut_hold_record.rpt --margin 10 --sram-margin 22 $(REPORTS_CASES)/cut_hold_record.txt)
	$(call check_refuses,selftest-reports stray cut endpoint,$(REPORTS_SELFTEST)/stray_cut_endpoint.log,FAIL  report hold buffers: .*cut endpoint .* is no sink of hold1,\
	  $(PYTHON) scripts/hold_buffers.py --build $(BUILD) --output $(REPORTS_SELFTEST)/stray_cut_endpoint.rpt --margin 10 --sram-margin 22 $(REPORTS_CASES)/stray_cut_endpoint.txt)
	$(call check_refuses,selftest-reports clock record without sinks,$(REPORTS_SELFTEST)/clock_record_without_sinks.log,FAIL  report clock trees: .*no clock sinks,\
	  $(PYTHON) scripts/clock_trees.py --build $(BUILD) --output $(REPORTS_SELFTEST)/clock_record_without_sinks.rpt $(REPORTS_CASES)/clock_record_without_sinks.txt)
	@rm -f $(REPORTS_SELFTEST)/no_hold_buffers.v $(REPORTS_SELFTEST)/no_hold_buffers.spef
	@rm -rf $(BUDGET_SELFTEST)
	@mkdir -p $(BUDGET_RECORDS_SELFTEST) $(BUDGET_SELFTEST)/no_figure $(BUDGET_SELFTEST)/cut
	@$(call budget_sessions,$(BUDGET_RECORDS_SELFTEST)); \
	test $$failed -eq 0 || { echo "FAIL  selftest-reports: the budget sessions failed"; exit 1; }
	@sed -f $(REPORTS_CASES)/budget_raised.sed $(BUDGET_CHECK_SDC) > $(BUDGET_SELFTEST)/budget_raised.sdc
	@sed -f $(REPORTS_CASES)/budget_unparsed.sed $(BUDGET_CHECK_SDC) > $(BUDGET_SELFTEST)/budget_unparsed.sdc
	@for record in $(BUDGET_RECORDS_SELFTEST)/*.txt; do \
	  sed -f $(REPORTS_CASES)/budget_no_figure.sed $$record > $(BUDGET_SELFTEST)/no_figure/$$(basename $$record); \
	  sed -f $(REPORTS_CASES)/budget_cut.sed $$record > $(BUDGET_SELFTEST)/cut/$$(basename $$record); \
	done
	$(call check_refuses,selftest-reports budget above the top,$(BUDGET_SELFTEST)/budget_raised.log,^short  win_complete .* budget  999.0 ps,\
	  $(call budget_check,$(BUDGET_SELFTEST)/budget_raised.sdc,$(BUDGET_RECORDS_SELFTEST)/*.txt))
	$(call check_refuses,selftest-reports budget pin without a figure,$(BUDGET_SELFTEST)/no_figure.log,^no figure  win_complete ,\
	  $(call budget_check,$(BUDGET_CHECK_SDC),$(BUDGET_SELFTEST)/no_figure/*.txt))
	$(call check_refuses,selftest-reports budget record missing,$(BUDGET_SELFTEST)/missing_record.log,SLICE BUDGETS FAIL: no record of the top in mode capture,\
	  $(call budget_check,$(BUDGET_CHECK_SDC),$$(ls $(BUDGET_RECORDS_SELFTEST)/*.txt | grep -v top_capture_FF)))
	$(call check_refuses,selftest-reports budget record cut,$(BUDGET_SELFTEST)/cut.log,SLICE BUDGETS FAIL: .*record without its session or end line,\
	  $(call budget_check,$(BUDGET_CHECK_SDC),$(BUDGET_SELFTEST)/cut/*.txt))
	$(call check_refuses,selftest-reports budget line unparsed,$(BUDGET_SELFTEST)/budget_unparsed.log,SLICE BUDGETS FAIL: .*unparsed line,\
	  $(call budget_check,$(BUDGET_SELFTEST)/budget_unparsed.sdc,$(BUDGET_RECORDS_SELFTEST)/*.txt))
