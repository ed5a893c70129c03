# ----------------------------------------------------------------------
# rtl.mk
# Release 1.4 sources, their property proof and bench runs
# ----------------------------------------------------------------------

# Include this after tools/tools.mk, whose design_value, SIM_TOP and
# SIM_PERIOD the bench runs take.

include tools/eco_sim.mk

ECO_RTL_DIR     := $(BUILD)/eco_rtl
ECO_RTL_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_STAMP   := $(ECO_RTL_DIR)/patched.stamp
ECO_RTL_SOURCES  = rtl/files.f $(wildcard rtl/*/*.sv tb/*.sv model/*.sv tests/reset_x/*.sv)
ECO_CASES       := tests/cases/eco

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The release's sources stay frozen, and the patches go into a fresh copy
# of them. No fuzz is allowed, so that a patch that no longer fits the
# release's sources stops here.
$(ECO_RTL_STAMP): $(ECO_RTL_PATCHES) $(ECO_RTL_SOURCES)
	@rm -rf $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/tb $(ECO_RTL_DIR)/model $(ECO_RTL_DIR)/tests $@
	@mkdir -p $(ECO_RTL_DIR)/tests
	@cp -r rtl tb model $(ECO_RTL_DIR)/
	@cp -r tests/reset_x $(ECO_RTL_DIR)/tests/
	@for patch in $(ECO_RTL_PATCHES); do \
	  patch -p1 -s -N -F0 --no-backup-if-mismatch -d $(ECO_RTL_DIR) < $$patch || \
	    { echo "FAIL  $$patch does not apply to the release sources"; exit 1; }; \
	done
	@touch $@
	@echo "patched copy of the sources in $(ECO_RTL_DIR)"

# The design file of the patched copy, for its sign-off, names the
# copy's sources and bench.
ECO_DESIGN := $(ECO_RTL_DIR)/design.json

$(ECO_DESIGN): design.json $(ECO_RTL_STAMP)
	@$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
	  copy = lambda files: ["$(ECO_RTL_DIR)/" + name for name in files]; \
	  d["files"] = copy(d["files"]); d["bench"]["files"] = copy(d["bench"]["files"]); d["model"] = copy(d["model"]); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@
	@echo "design file of the patched copy in $@"

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP) $(ECO_DESIGN)

# ----------------------------------------------------------------------
# Property proof of event_counters
# ----------------------------------------------------------------------

# Every state in which low_full matches the low half is a start, and
# k-induction proves that match. The error counters must hold at all
# ones and the others wrap. On the release 1.3 counters, which wrap, the
# proof must fail at holds_at_full, and on a gate that leaves out the
# high half's top bit at counts_events.
ECO_PROPERTY_DIR     := $(ECO_RTL_DIR)/proof
ECO_PROPERTY_JOB     := eco/proof/event_counters.sby
ECO_PROPERTY_WRAPPER := eco/proof/event_counters_proof.sv
ECO_PROPERTY_TIMEOUT := 120
ECO_PROPERTY_INPUTS  := $(ECO_PROPERTY_JOB) $(ECO_PROPERTY_WRAPPER)

# Arguments: run name, event_counters source. The job runs in a folder
# of its own below the proof folder, and a time-out is a failure.
eco_property = { mkdir -p $(ECO_PROPERTY_DIR) && \
  sed -e "s|@COUNTERS@|$(abspath $(2))|" -e "s|@PROOF@|$(abspath $(ECO_PROPERTY_WRAPPER))|" \
    $(ECO_PROPERTY_JOB) > $(ECO_PROPERTY_DIR)/$(1).sby && \
  timeout $(ECO_PROPERTY_TIMEOUT) sby -f -d $(ECO_PROPERTY_DIR)/$(1) $(ECO_PROPERTY_DIR)/$(1).sby \
    > $(ECO_PROPERTY_DIR)/$(1).log 2>&1; }

# Arguments: run name, event_counters source, failed assertion.
define eco_property_refuses
	@if $(call eco_property,$(1),$(2)); then \
	  echo "FAIL  selftest-eco-property $(1): the proof passed"; exit 1; fi
	@grep -q "DONE (FAIL" $(ECO_PROPERTY_DIR)/$(1).log && \
	  grep -q "failed assertion .*\.$(3) " $(ECO_PROPERTY_DIR)/$(1).log || \
	  { tail -8 $(ECO_PROPERTY_DIR)/$(1).log || true; \
	    echo "FAIL  selftest-eco-property $(1): stopped for another reason ($(ECO_PROPERTY_DIR)/$(1).log)"; exit 1; }
	@echo "pass  selftest-eco-property $(1): $$(grep -h -m1 'failed assertion .*\.$(3) ' $(ECO_PROPERTY_DIR)/$(1).log | \
	  sed -e 's/.*summary: *//' -e 's/ at .* step / step /')"
endef

.PHONY: eco-property selftest-eco-property
eco-property: $(ECO_RTL_STAMP) $(ECO_PROPERTY_INPUTS)
	@if ! $(call eco_property,patched,$(ECO_RTL_DIR)/rtl/top/event_counters.sv) || \
	  ! grep -q "DONE (PASS, rc=0)" $(ECO_PROPERTY_DIR)/patched.log; then \
	  tail -8 $(ECO_PROPERTY_DIR)/patched.log || true; \
	  echo "FAIL  eco-property ($(ECO_PROPERTY_DIR)/patched.log)"; exit 1; \
	fi
	@echo "pass  eco-property: $$(grep -h -m1 'successful proof' $(ECO_PROPERTY_DIR)/patched.log | sed 's/.*summary: //')"

selftest-eco-property: $(ECO_RTL_STAMP) $(ECO_PROPERTY_INPUTS) $(ECO_CASES)/counters_gate_mutant.sed
	@mkdir -p $(ECO_PROPERTY_DIR)
	@sed -f $(ECO_CASES)/counters_gate_mutant.sed $(ECO_RTL_DIR)/rtl/top/event_counters.sv \
	  > $(ECO_PROPERTY_DIR)/event_counters_gate_mutant.sv
	@! cmp -s $(ECO_RTL_DIR)/rtl/top/event_counters.sv $(ECO_PROPERTY_DIR)/event_counters_gate_mutant.sv
	$(call eco_property_refuses,release_1_3,rtl/top/event_counters.sv,holds_at_full)
	$(call eco_property_refuses,gate_mutant,$(ECO_PROPERTY_DIR)/event_counters_gate_mutant.sv,counts_events)

# ----------------------------------------------------------------------
# Bench runs on the patched copy
# ----------------------------------------------------------------------

# The runs of design.json, and the reset check's scenarios, with the
# patched sources and bench in place of the release's.
ECO_SIM_DIR           := $(ECO_RTL_DIR)/sim
ECO_DESIGN_FILES       = $(call design_value," ".join(d["files"]))
ECO_BENCH_FILES        = $(call design_value," ".join(d["bench"]["files"]))
ECO_SIM_FILES          = macros/*.v sim/cells/*.v $(addprefix $(ECO_RTL_DIR)/,$(ECO_DESIGN_FILES) $(ECO_BENCH_FILES))
ECO_RESET_X_FILES      = macros/*.v sim/cells/*.v $(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES) tests/reset_x/reset_x_tb.sv)
ECO_RESET_X_SCENARIOS := together tck_stopped staggered

.PHONY: eco-sim eco-reset-x
eco-sim: $(ECO_RTL_STAMP)
	@mkdir -p $(ECO_SIM_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(ECO_SIM_DIR)/runs.txt
	@test -s $(ECO_SIM_DIR)/runs.txt || { echo "FAIL  eco-sim: design.json lists no bench runs"; exit 1; }
	@status=0; passed=0; runs=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_SIM_DIR)/$$name.log; \
	  runs=$$((runs + 1)); \
	  $(call eco_bench_sim,$(SIM_TOP),$(ECO_SIM_FILES),$$arguments +period_ns=$(SIM_PERIOD),$$log) || status=1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  eco-sim $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  eco-sim $$name ($$log)"; status=1; \
	  fi; \
	done < $(ECO_SIM_DIR)/runs.txt; \
	echo "$$passed of $$runs bench runs passed on the patched sources"; \
	exit $$status

eco-reset-x: $(ECO_RTL_STAMP)
	@mkdir -p $(ECO_SIM_DIR)/reset_x
	@status=0; \
	for scenario in $(ECO_RESET_X_SCENARIOS); do \
	  log=$(ECO_SIM_DIR)/reset_x/$$scenario.log; \
	  if $(call eco_reset_x_sim,reset_x_tb,$(ECO_RESET_X_FILES),+scenario=$$scenario,$$log) && \
	    grep -q "RESET X PASS" $$log; then \
	    echo "pass  eco-reset-x $$scenario: $$(grep -h -m1 'RESET X PASS' $$log)"; \
	  else \
	    tail -5 $$log || true; \
	    echo "FAIL  eco-reset-x $$scenario ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The release's bench and reset check on the patched sources must refuse
# the new ID and IDCODE, which shows that both read the revision bits.
ECO_SIM_SELFTEST        := $(ECO_SIM_DIR)/selftest
ECO_SIM_RELEASE_BENCH    = macros/*.v sim/cells/*.v $(addprefix $(ECO_RTL_DIR)/,$(ECO_DESIGN_FILES)) $(ECO_BENCH_FILES)
ECO_RESET_X_RELEASE_TEST = macros/*.v sim/cells/*.v $(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES)) tests/reset_x/reset_x_tb.sv

# Arguments: case, log, message, run. The bench ends a failed run with
# BENCH FAIL and the reset check with RESET X FAIL. Either must be there
# with the case's message.
define eco_sim_refuses
	@$(4) || true
	@grep -q "BENCH FAIL\|RESET X FAIL" $(2) && grep -q "$(3)" $(2) || \
	  { tail -5 $(2) || true; echo "FAIL  selftest-eco-sim $(1): no '$(3)' ($(2))"; exit 1; }
	@echo "pass  selftest-eco-sim $(1): $$(grep -h -m1 '$(3)' $(2) | cut -c1-120)"
endef

.PHONY: selftest-eco-sim
selftest-eco-sim: $(ECO_RTL_STAMP)
	@mkdir -p $(ECO_SIM_SELFTEST)
	$(call eco_sim_refuses,ahb,$(ECO_SIM_SELFTEST)/ahb.log,gave 44500101$(comma) expected 44500100,\
	  $(call eco_bench_sim,$(SIM_TOP),$(ECO_SIM_RELEASE_BENCH),+test=ahb +period_ns=$(SIM_PERIOD),$(ECO_SIM_SELFTEST)/ahb.log))
	$(call eco_sim_refuses,tap,$(ECO_SIM_SELFTEST)/tap.log,IDCODE 2d915001 by instruction,\
	  $(call eco_bench_sim,$(SIM_TOP),$(ECO_SIM_RELEASE_BENCH),+test=tap +sram_fold +period_ns=$(SIM_PERIOD),$(ECO_SIM_SELFTEST)/tap.log))
	$(call eco_sim_refuses,reset_x,$(ECO_SIM_SELFTEST)/reset_x.log,IDCODE read 2d915001$(comma) expected 1d915001,\
	  $(call eco_reset_x_sim,reset_x_tb,$(ECO_RESET_X_RELEASE_TEST),+scenario=together,$(ECO_SIM_SELFTEST)/reset_x.log))

help::
	@echo "eco-rtl          copy of the sources with the release 1.4 patches (build/eco_rtl)"
	@echo "eco-property     property proof of the patched event_counters"
	@echo "selftest-eco-property  the proof on the release 1.3 counters and on a gate mutant, must fail"
	@echo "eco-sim          testbench runs of design.json on the patched sources and bench"
	@echo "eco-reset-x      four-state reset check on the patched sources and bench"
	@echo "selftest-eco-sim the release's bench on the patched sources, must refuse ID and IDCODE"
