# ----------------------------------------------------------------------
# eco.mk
# Metal-only patch of the routed top on spare cells
# ----------------------------------------------------------------------

# Include this after flow/route_top.mk, whose top environment and routed
# database the rules below take over.

include tools/eco_proof.mk

ECO_PATCH      ?= eco/netlist_patch.txt
ECO_BASE_STAGE ?= 6_final
ECO_LAYOUT     ?= $(BUILD)/dpi_top/eco
ECO_PROOF_DIR  ?= $(BUILD)/eco_proof
ECO_CASES      := tests/cases/eco

ECO_ENV = $(TOP_ROUTE_ENV) LAYOUT_DIR=$(ECO_LAYOUT) ECO_PATCH=$(ECO_PATCH) ECO_BASE_STAGE=$(ECO_BASE_STAGE)

# ----------------------------------------------------------------------
# Patched top
# ----------------------------------------------------------------------

# The routed top is copied, so that the patch never writes into the
# release's own layout folder. The copy names no prerequisite, so that
# make never rebuilds any part of the frozen layout behind it.
$(ECO_LAYOUT)/$(ECO_BASE_STAGE).odb:
	@test -f $(TOP_LAYOUT)/$(ECO_BASE_STAGE).odb || \
	  { echo "FAIL  no routed top $(TOP_LAYOUT)/$(ECO_BASE_STAGE).odb to patch"; exit 1; }
	@mkdir -p $(@D)
	cp $(TOP_LAYOUT)/$(ECO_BASE_STAGE).odb $@

$(ECO_LAYOUT)/7_patch.odb: $(ECO_LAYOUT)/$(ECO_BASE_STAGE).odb $(ECO_PATCH) \
  $(call source_stamps,eco/apply_patch.tcl flow/spares.tcl $(ROUTE_SETTINGS) $(ROUTE_HOOKS) $(TOP_MODES))
	$(call run_stage,$(ECO_ENV),eco/apply_patch.tcl,$(ECO_LAYOUT)/7_patch.log)

$(ECO_LAYOUT)/7_patch.def $(ECO_LAYOUT)/7_patch.v: $(ECO_LAYOUT)/7_patch.odb ;

# ----------------------------------------------------------------------
# Logic of the patch
# ----------------------------------------------------------------------

# Every value of the inputs that the gates of the patch read, for each
# error counter. A copy with one gate's input moved must fail.
ECO_PROOF_FILES  := eco/proof/patch_gates.v eco/proof/enable_check.v
ECO_MUTANT_FILES := $(ECO_PROOF_DIR)/patch_gates_mutant.v eco/proof/enable_check.v

.PHONY: eco-proof selftest-eco-proof
eco-proof: $(ECO_PROOF_FILES)
	@mkdir -p $(ECO_PROOF_DIR)
	@$(call eco_proof_sim,enable_check,$(ECO_PROOF_FILES),$(ECO_PROOF_DIR)/enable_check.log) || \
	  { tail -8 $(ECO_PROOF_DIR)/enable_check.log; \
	    echo "FAIL  eco-proof ($(ECO_PROOF_DIR)/enable_check.log)"; exit 1; }
	@grep -q "^PASS" $(ECO_PROOF_DIR)/enable_check.log || \
	  { tail -5 $(ECO_PROOF_DIR)/enable_check.log; echo "FAIL  eco-proof: no verdict"; exit 1; }
	@echo "pass  eco-proof: $$(grep -h -m1 '^PASS' $(ECO_PROOF_DIR)/enable_check.log)"

selftest-eco-proof: $(ECO_PROOF_FILES) $(ECO_CASES)/enable_mutant.sed
	@mkdir -p $(ECO_PROOF_DIR)
	@sed -f $(ECO_CASES)/enable_mutant.sed eco/proof/patch_gates.v > $(ECO_PROOF_DIR)/patch_gates_mutant.v
	@! cmp -s eco/proof/patch_gates.v $(ECO_PROOF_DIR)/patch_gates_mutant.v
	@if $(call eco_proof_sim,enable_check,$(ECO_MUTANT_FILES),$(ECO_PROOF_DIR)/enable_mutant.log); then \
	  echo "FAIL  selftest-eco-proof: the enable check passed a mutant gate"; exit 1; fi
	@grep -q "^FAIL" $(ECO_PROOF_DIR)/enable_mutant.log || \
	  { tail -5 $(ECO_PROOF_DIR)/enable_mutant.log; echo "FAIL  selftest-eco-proof: stopped for another reason"; exit 1; }
	@echo "pass  selftest-eco-proof: $$(grep -h -m1 '^FAIL' $(ECO_PROOF_DIR)/enable_mutant.log)"

# ----------------------------------------------------------------------
# Bad patches
# ----------------------------------------------------------------------

# Each bad table must stop the patch before it changes the database, with
# the fault that it carries. The patch itself, applied again to its own
# result, must find its spare pins used. Arguments: case, base database,
# table, expected message.
define eco_refuses
	@mkdir -p $(ECO_LAYOUT)/cases/$(1)
	@cp $(2) $(ECO_LAYOUT)/cases/$(1)/base.odb
	@if $(ECO_ENV) LAYOUT_DIR=$(ECO_LAYOUT)/cases/$(1) ECO_BASE_STAGE=base ECO_PATCH=$(3) \
	  $(LAYOUT_RUN) eco/apply_patch.tcl > $(ECO_LAYOUT)/cases/$(1)/run.log 2>&1; then \
	  echo "FAIL  $(1): the patch took the bad table"; exit 1; fi
	@grep -q "$(4)" $(ECO_LAYOUT)/cases/$(1)/run.log || \
	  { echo "FAIL  $(1): the patch stopped for another reason"; tail -5 $(ECO_LAYOUT)/cases/$(1)/run.log; exit 1; }
	@test ! -f $(ECO_LAYOUT)/cases/$(1)/7_patch.odb || { echo "FAIL  $(1): a patched database was written"; exit 1; }
	@rm -f $(ECO_LAYOUT)/cases/$(1)/base.odb
	@echo "pass  $(1): $$(grep -h -m1 '^patch: ' $(ECO_LAYOUT)/cases/$(1)/run.log)"
endef

ECO_BASE := $(ECO_LAYOUT)/$(ECO_BASE_STAGE).odb

.PHONY: patch-top selftest-eco
patch-top: $(ECO_LAYOUT)/7_patch.odb

selftest-eco: $(ECO_BASE) $(ECO_LAYOUT)/7_patch.odb
	$(call eco_refuses,bad_line,$(ECO_BASE),$(ECO_CASES)/bad_line.txt,expected instance$(comma) pin$(comma) net and was)
	$(call eco_refuses,empty,$(ECO_BASE),$(ECO_CASES)/empty.txt,no connections in)
	$(call eco_refuses,missing_instance,$(ECO_BASE),$(ECO_CASES)/missing_instance.txt,no instance)
	$(call eco_refuses,missing_pin,$(ECO_BASE),$(ECO_CASES)/missing_pin.txt,has no signal pin)
	$(call eco_refuses,missing_net,$(ECO_BASE),$(ECO_CASES)/missing_net.txt,no net _99999_)
	$(call eco_refuses,listed_twice,$(ECO_BASE),$(ECO_CASES)/listed_twice.txt,is listed twice)
	$(call eco_refuses,wrong_was,$(ECO_BASE),$(ECO_CASES)/wrong_was.txt,is on spare_8_7_tie_lo$(comma) not on)
	$(call eco_refuses,not_spare,$(ECO_BASE),$(ECO_CASES)/not_spare.txt,can only move onto a net of the patch)
	$(call eco_refuses,not_spare_output,$(ECO_BASE),$(ECO_CASES)/not_spare_output.txt,must stay)
	$(call eco_refuses,spare_output_name,$(ECO_BASE),$(ECO_CASES)/spare_output_name.txt,must drive a new net named eco_)
	$(call eco_refuses,supply,$(ECO_BASE),$(ECO_CASES)/supply.txt,cannot take the supply net)
	$(call eco_refuses,open_net,$(ECO_BASE),$(ECO_CASES)/open_net.txt,drives nothing)
	$(call eco_refuses,input_only,$(ECO_BASE),$(ECO_CASES)/input_only.txt,without both an input and its output)
	$(call eco_refuses,revision_order,$(ECO_BASE),$(ECO_CASES)/revision_order.txt,is still driven by)
	$(call eco_refuses,revision_net,$(ECO_BASE),$(ECO_CASES)/revision_net.txt,can only take over the net of)
	$(call eco_refuses,revision_tie,$(ECO_BASE),$(ECO_CASES)/revision_tie.txt,can only release its net)
	$(call eco_refuses,revision_open,$(ECO_BASE),$(ECO_CASES)/revision_open.txt,is left without a driver)
	$(call eco_refuses,revision_used,$(ECO_BASE),$(ECO_CASES)/revision_used.txt,already drives)
	$(call eco_refuses,spare_used,$(ECO_LAYOUT)/7_patch.odb,$(ECO_PATCH),is already used)

help::
	@echo "patch-top        metal-only patch of the routed top (ECO_PATCH, ECO_BASE_STAGE=6_final)"
	@echo "eco-proof        enable logic of the patch against its formula, every input value"
	@echo "selftest-eco-proof  the enable check on a mutant gate, must fail"
	@echo "selftest-eco     bad patch tables that the patch must refuse"
