# ----------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, simulation and equivalence
# ----------------------------------------------------------------------

GATESYN ?= gatesyn
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION  = $(shell $(GATESYN) --version)

# The folder names the module, unless SYNTH_MODULE_<folder> names another
# (a patched copy of a level).
$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha
	@echo "synthesis of $* in $(@D)"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$(or $(SYNTH_MODULE_$*),$*) \
	SYNTH_DIR=$(@D) \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(SYNTH_FILES_$*)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_SDC="$(SYNTH_SDC_$*)" \
	SYNTH_THREADS=$(THREADS) \
	DESIGN_HOME=$(CURDIR) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

SIM_DIR := $(BUILD)/sim

# Bench, sources and runs are those of design.json, with the project's
# own models of the macros and the clock gate.
design_value = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')

SIM_TOP    = $(call design_value,d["bench"]["top"])
SIM_FILES  = macros/*.v sim/cells/*.v $(call design_value," ".join(d["files"] + d["bench"]["files"]))
SIM_PERIOD = $(call design_value,d["clocks"][0]["period_ns"])

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  $(POPPY) sim --top $(SIM_TOP) --seed 1 --threads $(THREADS) $(SIM_FILES) $$arguments +period_ns=$(SIM_PERIOD) \
	    > $$log 2>&1 || status=1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$name"; \
	  else \
	    echo "FAIL  $$name ($$log)"; status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# ----------------------------------------------------------------------
# Testbench self-test
# ----------------------------------------------------------------------

# Each bad input must end its run with BENCH FAIL and the named finding:
# a March C- cut after its fifth element, a reference model that drops
# flow ID bits from the slot, an MBIST run whose macros inject no faults
# although the bench expects them, a test-mode fold with address bit 0
# inverted, and one hi lane macro whose address bit 0 is inverted at
# every access.
SELFTEST_BENCH_DIR := $(BUILD)/sim/selftest

# Arguments: case, file lists, plusargs, finding.
define bench_refuses
	@if $(POPPY) sim --top $(SIM_TOP) --seed 1 --threads $(THREADS) $(2) $(3) +period_ns=$(SIM_PERIOD) \
	  > $(SELFTEST_BENCH_DIR)/$(1).log 2>&1 && ! grep -q "BENCH FAIL" $(SELFTEST_BENCH_DIR)/$(1).log; then \
	  echo "FAIL  selftest-bench $(1): the bench took the bad input"; exit 1; \
	fi
	@grep -q "$(4)" $(SELFTEST_BENCH_DIR)/$(1).log || \
	  { echo "FAIL  selftest-bench $(1): no '$(4)' ($(SELFTEST_BENCH_DIR)/$(1).log)"; exit 1; }
	@echo "pass  selftest-bench $(1): $$(grep -h -m1 '$(4)' $(SELFTEST_BENCH_DIR)/$(1).log | cut -c1-120)"
endef

.PHONY: selftest-bench
selftest-bench:
	@mkdir -p $(SELFTEST_BENCH_DIR)
	@sed -f tests/cases/bench_mbist_short_run.sed rtl/common/mbist_ctrl.sv > $(SELFTEST_BENCH_DIR)/mbist_ctrl.sv
	@! cmp -s rtl/common/mbist_ctrl.sv $(SELFTEST_BENCH_DIR)/mbist_ctrl.sv
	@sed -f tests/cases/bench_model_slot_fold.sed model/dpi_model_pkg.sv > $(SELFTEST_BENCH_DIR)/dpi_model_pkg.sv
	@! cmp -s model/dpi_model_pkg.sv $(SELFTEST_BENCH_DIR)/dpi_model_pkg.sv
	@sed -f tests/cases/bench_sram_fold_address.sed rtl/common/mbist_collar.sv > $(SELFTEST_BENCH_DIR)/mbist_collar.sv
	@! cmp -s rtl/common/mbist_collar.sv $(SELFTEST_BENCH_DIR)/mbist_collar.sv
	@sed -f tests/cases/bench_lane_address_hi.sed rtl/slice/dpi_slice.sv > $(SELFTEST_BENCH_DIR)/dpi_slice.sv
	@! cmp -s rtl/slice/dpi_slice.sv $(SELFTEST_BENCH_DIR)/dpi_slice.sv
	@sed -f tests/cases/bench_scan_out_functional.sed rtl/top/dpi_top.sv > $(SELFTEST_BENCH_DIR)/dpi_top.sv
	@! cmp -s rtl/top/dpi_top.sv $(SELFTEST_BENCH_DIR)/dpi_top.sv
	$(call bench_refuses,mbist_short_run,\
	  $(subst rtl/common/mbist_ctrl.sv,$(SELFTEST_BENCH_DIR)/mbist_ctrl.sv,$(SIM_FILES)),+test=mbist,BENCH FAIL)
	$(call bench_refuses,model_slot_fold,\
	  $(subst model/dpi_model_pkg.sv,$(SELFTEST_BENCH_DIR)/dpi_model_pkg.sv,$(SIM_FILES)),+test=eviction,BENCH FAIL)
	$(call bench_refuses,mbist_faults_off,$(SIM_FILES),\
	  $$(cat tests/cases/bench_mbist_faults_off.args),every macro faulty)
	$(call bench_refuses,sram_fold_address,\
	  $(subst rtl/common/mbist_collar.sv,$(SELFTEST_BENCH_DIR)/mbist_collar.sv,$(SIM_FILES)),+test=tap +sram_fold,test-mode batch)
	$(call bench_refuses,lane_address_hi,\
	  $(subst rtl/slice/dpi_slice.sv,$(SELFTEST_BENCH_DIR)/dpi_slice.sv,$(SIM_FILES)),+test=tap +sram_fold,test_mode at word)
	$(call bench_refuses,scan_out_functional,\
	  $(subst rtl/top/dpi_top.sv,$(SELFTEST_BENCH_DIR)/dpi_top.sv,$(SIM_FILES)),+test=ahb,in the functional mode)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQ_JOB_TEMPLATE := tools/eqcheck/job.yaml.in
EQ_VERSION       = $(shell $(EQCHECK) --version)

eq_quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
space := $(subst ,, )

# A scan-stitched netlist is compared in functional mode. scan_en is held
# at 0, and scan_out leaves both designs, because the RTL ties it to 0.
EQ_REF_OPTIONS = $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)
EQ_CONSTANTS   = $(if $(filter 1,$(EQ_SCAN)),scan_en: 0)

$(EQ_DIR)/verdict.txt: $(EQ_DIR)/inputs.sha $(EQ_NETLIST) $(SYNTH_NETLIST_dpi_slice)
	@echo "equivalence of $(EQ_NETLIST) in $(@D)"
	@rm -rf $(@D)/in $(@D)/eqcheck.out $@
	@mkdir -p $(@D)/in
	@$(GATESYN) ref --top dpi_slice $(addprefix --lib ,$(SS_LIBS)) --threads $(THREADS) $(EQ_REF_OPTIONS) \
	  --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(SLICE_FILES) > $(@D)/ref.log 2>&1 \
	  || { cat $(@D)/ref.log; exit 1; }
	@cp -r $(BUILD)/dpi_slice/synth/stages $(@D)/in/stages
ifeq ($(EQ_SCAN),1)
	@perl -0777 -pe 's{^(module\s+dpi_slice\s*\()([^;]*?)(\)\s*;)}{$$1 . join(", ", grep { $$_ ne "scan_out" } split(/\s*,\s*/, $$2)) . $$3}mse; \
	  s{^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;}{$$1wire$$2 scan_out;}m' $(EQ_NETLIST) > $(@D)/in/netlist.v
else
	@cp $(EQ_NETLIST) $(@D)/in/netlist.v
endif
	@sed -e "s|@TOP@|dpi_slice|" \
	    -e "s|@LIBS@|$(call eq_quoted_list,$(SS_LIBS))|" \
	    -e "s|@CLOCKS@|$(call eq_quoted_list,$(EQ_CLOCKS_dpi_slice))|" \
	    -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
	    $(EQ_JOB_TEMPLATE) > $(@D)/job.yaml
	@cd $(realpath $(@D)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -8 eqcheck.out; exit 1; }
	@grep -h "Verdict" $(@D)/eqcheck.out | tee $@

# ----------------------------------------------------------------------
# Equivalence self-test
# ----------------------------------------------------------------------

SELFTEST_EQ_INPUT := $(BUILD)/eq/selftest-input/flipped.v
SELFTEST_EQ_OUT   := $(BUILD)/eq/dpi_slice.selftest/eqcheck.out

# One gate of the synthesized slice is changed by tests/cases, and the
# check must end in "not equivalent" (exit 1), not in a pass or no answer.
selftest-eq: $(SYNTH_NETLIST_dpi_slice)
	@mkdir -p $(dir $(SELFTEST_EQ_INPUT))
	@sed -f tests/cases/eq_flipped_gate.sed $< > $(SELFTEST_EQ_INPUT)
	@! cmp -s $< $(SELFTEST_EQ_INPUT)
	@status=0; \
	$(MAKE) --no-print-directory eq-slice EQ_NETLIST=$(SELFTEST_EQ_INPUT) EQ_TAG=selftest \
	  > $(dir $(SELFTEST_EQ_INPUT))make.log 2>&1 || status=$$?; \
	grep -h "Verdict" $(SELFTEST_EQ_OUT); \
	test $$status -ne 0; \
	grep -q "NOT-EQUIVALENT (exit 1)" $(SELFTEST_EQ_OUT)
	@echo "selftest-eq: the changed gate was found"
