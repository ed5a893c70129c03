# ----------------------------------------------------------------------
# eco.mk
# Metal-only patch of the routed top on spare cells
# ----------------------------------------------------------------------

# Include this after flow/route_top.mk and eco/rtl.mk, whose top
# environment, routed database and patched sources the rules below take
# over.

include tools/eco_proof.mk

ECO_PATCH      ?= eco/netlist_patch.txt
ECO_BASE_STAGE ?= 6_final
ECO_TOP        := $(BUILD)/dpi_top_eco
ECO_LAYOUT     ?= $(ECO_TOP)/layout
ECO_PROOF_DIR  ?= $(BUILD)/eco_proof

ECO_ENV = $(TOP_ROUTE_ENV) LAYOUT_DIR=$(ECO_LAYOUT) ECO_PATCH=$(ECO_PATCH) ECO_BASE_STAGE=$(ECO_BASE_STAGE)

# ----------------------------------------------------------------------
# Release 1.3 base
# ----------------------------------------------------------------------

# The routed DEF and GDS of both levels, rebuilt from the frozen sources,
# must have the sums recorded at release 1.3 before the patch opens the
# top. The sums name the files below the build folder.
ECO_BASE_SUMS   := eco/release_1_3.sha256
ECO_BASE_FILES   = $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS) $(TOP_FINAL_DEF) $(TOP_LAYOUT)/6_final_top.gds $(TOP_FINAL_GDS)
ECO_BASE_CHECKED := $(ECO_LAYOUT)/base.checked

# Arguments: sums file, log.
eco_base_sums = { mkdir -p $(dir $(2)) && cd $(BUILD) && sha256sum --check --strict $(abspath $(1)) > $(abspath $(2)) 2>&1; }

$(ECO_BASE_CHECKED): $(ECO_BASE_SUMS) $(ECO_BASE_FILES)
	@if ! $(call eco_base_sums,$(ECO_BASE_SUMS),$(ECO_LAYOUT)/base_sums.log); then \
	  cat $(ECO_LAYOUT)/base_sums.log; \
	  echo "FAIL  the rebuilt base differs from release 1.3 ($(ECO_BASE_SUMS))"; exit 1; \
	fi
	@echo "pass  eco-base: $$(grep -c ': OK$$' $(ECO_LAYOUT)/base_sums.log) files equal to release 1.3"
	@touch $@

# The routed top is copied, so that the patch never writes into the
# release's own layout folder.
$(ECO_LAYOUT)/$(ECO_BASE_STAGE).odb: $(ECO_BASE_CHECKED)
	@mkdir -p $(@D)
	cp $(TOP_LAYOUT)/$(ECO_BASE_STAGE).odb $@

# A sums file with one digit changed must fail.
.PHONY: eco-base selftest-eco-base
eco-base: $(ECO_BASE_CHECKED)

selftest-eco-base: $(ECO_BASE_CHECKED)
	@mkdir -p $(ECO_LAYOUT)/cases/base
	@sed -f $(ECO_CASES)/base_sum_changed.sed $(ECO_BASE_SUMS) > $(ECO_LAYOUT)/cases/base/changed.sha256
	@! cmp -s $(ECO_BASE_SUMS) $(ECO_LAYOUT)/cases/base/changed.sha256
	@if $(call eco_base_sums,$(ECO_LAYOUT)/cases/base/changed.sha256,$(ECO_LAYOUT)/cases/base/changed.log); then \
	  echo "FAIL  selftest-eco-base: a changed sum passed"; exit 1; fi
	@grep -q ": FAILED$$" $(ECO_LAYOUT)/cases/base/changed.log || \
	  { cat $(ECO_LAYOUT)/cases/base/changed.log; echo "FAIL  selftest-eco-base: stopped for another reason"; exit 1; }
	@echo "pass  selftest-eco-base: $$(grep -h -m1 ': FAILED$$' $(ECO_LAYOUT)/cases/base/changed.log)"

# ----------------------------------------------------------------------
# Patched top
# ----------------------------------------------------------------------

$(ECO_LAYOUT)/7_patch.odb: $(ECO_LAYOUT)/$(ECO_BASE_STAGE).odb $(ECO_PATCH) \
  $(call source_stamps,eco/apply_patch.tcl flow/spares.tcl $(ROUTE_SETTINGS) $(ROUTE_HOOKS) $(TOP_MODES))
	$(call run_stage,$(ECO_ENV),eco/apply_patch.tcl,$(ECO_LAYOUT)/7_patch.log)

$(ECO_LAYOUT)/7_patch.def $(ECO_LAYOUT)/7_patch.v $(ECO_LAYOUT)/7_patch.spef: $(ECO_LAYOUT)/7_patch.odb ;

# GDS of the patched top, alone and with the release 1.3 slices
$(ECO_LAYOUT)/7_patch_top.gds: $(ECO_LAYOUT)/7_patch.def $(call source_stamps,scripts/def_to_gds.py)
	@echo "gds $@"
	@$(call top_gds,$<,$@,$(ECO_LAYOUT)/7_patch_gds.log)

$(ECO_LAYOUT)/7_patch.gds: $(ECO_LAYOUT)/7_patch_top.gds $(SLICE_FINAL_GDS) $(call source_stamps,scripts/merge_gds.py)
	@echo "gds $@"
	@$(call merged_gds,$<,$@,$(ECO_LAYOUT)/7_patch_gds.log)

# ----------------------------------------------------------------------
# Synthesis of the patched sources
# ----------------------------------------------------------------------

# Equivalence of the patched top is proved against this netlist.
ECO_SYNTH_NETLIST            := $(ECO_TOP)/synth/synth.v
SYNTH_MODULE_dpi_top_eco     := dpi_top
SYNTH_FILES_dpi_top_eco       = $(addprefix $(ECO_RTL_DIR)/,$(TOP_FILES))
SYNTH_BLACKBOXES_dpi_top_eco := $(SYNTH_BLACKBOXES_dpi_top)
SYNTH_SDC_dpi_top_eco        := $(SYNTH_SDC_dpi_top)

$(ECO_TOP)/synth/inputs.sha: $(ECO_RTL_STAMP)

.PHONY: patch-top eco-synth
patch-top: $(ECO_LAYOUT)/7_patch.gds
eco-synth: $(ECO_SYNTH_NETLIST)

# Worst paths through the new nets of the patch, setup at SS and hold at
# FF, on the sign-off command's extraction of the patched top. Each corner
# is timed in a session of its own.
ECO_SIGNOFF_SPEF ?= $(BUILD)/signoff/dpi_top_eco/parasitics
ECO_PATHS_ENV     = $(ECO_ENV) ECO_PATCH_STAGE=7_patch

.PHONY: report-eco-paths
report-eco-paths: $(ECO_LAYOUT)/7_patch.odb eco/patch_paths.tcl
	@mkdir -p $(ECO_TOP)/reports
	$(call run_stage,$(ECO_PATHS_ENV) LAYOUT_CORNER=SS ECO_PATCH_SPEF=$(ECO_SIGNOFF_SPEF)/SS.spef \
	  ECO_PATCH_REPORT=$(ECO_TOP)/reports/patch_paths_SS.txt,eco/patch_paths.tcl,$(ECO_TOP)/reports/patch_paths_SS.log)
	$(call run_stage,$(ECO_PATHS_ENV) LAYOUT_CORNER=FF ECO_PATCH_SPEF=$(ECO_SIGNOFF_SPEF)/FF.spef \
	  ECO_PATCH_REPORT=$(ECO_TOP)/reports/patch_paths_FF.txt,eco/patch_paths.tcl,$(ECO_TOP)/reports/patch_paths_FF.log)
	@grep -h "^patch paths" $(ECO_TOP)/reports/patch_paths_SS.log $(ECO_TOP)/reports/patch_paths_FF.log

# ----------------------------------------------------------------------
# Flat timing and hand-off of the patched top
# ----------------------------------------------------------------------

# The patched top with the release 1.3 slices, every mode at SS and FF.
ECO_FLAT_DIR := $(ECO_TOP)/checks/flat_timing

.PHONY: check-flat-timing-eco handoff-eco handoff-eco-update
check-flat-timing-eco: $(ECO_LAYOUT)/7_patch.v $(ECO_LAYOUT)/7_patch.spef
	@$(MAKE) --no-print-directory $(ECO_HELD) check-flat-timing FLAT_DIR=$(ECO_FLAT_DIR) \
	  FLAT_TOP_NETLIST=$(ECO_LAYOUT)/7_patch.v FLAT_SPEF_TOP=$(ECO_LAYOUT)/7_patch.spef

# The sub-makes below take the release's layouts and the patched top as
# built. Every stage database, view, netlist and GDS of both levels and
# of the patch is held with -o, because a sub-make that walks the
# release's layout rules again was seen to lay out stages whose
# prerequisites were all older (make gave "unknown reasons"), and to
# stream the patched top's GDS again. The outer make has built or checked
# them.
ECO_HELD = $(addprefix -o ,$(wildcard $(SLICE_LAYOUT)/*.odb $(TOP_LAYOUT)/*.odb \
  $(SLICE_VIEWS)/dpi_slice.lef $(SLICE_VIEWS)/dpi_slice_*.lib $(SLICE_ROUTED_VIEWS) \
  $(SYNTH_NETLIST_dpi_slice) $(SYNTH_NETLIST_dpi_top) $(BUILD)/dpi_slice/synth/inputs.sha $(BUILD)/dpi_top/synth/inputs.sha \
  $(SLICE_FINAL_GDS) $(TOP_FINAL_GDS) $(TOP_LAYOUT)/6_final_top.gds $(ECO_BASE_CHECKED) \
  $(ECO_LAYOUT)/$(ECO_BASE_STAGE).odb $(ECO_LAYOUT)/7_patch.odb $(ECO_LAYOUT)/7_patch_top.gds $(ECO_LAYOUT)/7_patch.gds))

# The hand-off rules of the release, taken over for the patched top, with
# the test files of make eco-test-handoff. The sources are not switched
# for the patched copy here, because the release's synthesis rules would
# then take them as changed. The small views are committed in a folder of
# their own.
ECO_HANDOFF_DIR       := $(BUILD)/handoff_eco
ECO_HANDOFF_COMMITTED := handoff/dpi_top_eco
ECO_HANDOFF_VARIABLES  = HANDOFF_TOP_LAYOUT=$(ECO_LAYOUT) HANDOFF_TOP_STAGE=7_patch \
  HANDOFF_TOP_GDS=$(ECO_LAYOUT)/7_patch.gds TOP_VIEWS_DIR=$(ECO_TOP)/views \
  HANDOFF_SDC_DIR=$(ECO_TOP)/handoff_sdc HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  HANDOFF_COMMITTED=$(ECO_HANDOFF_COMMITTED) HANDOFF_TEST_DIR=$(ECO_TEST_HANDOFF_DIR) \
  HANDOFF_TEST_TARGET=eco-test-handoff

handoff-eco: $(ECO_LAYOUT)/7_patch.gds $(ECO_LAYOUT)/7_patch.v $(ECO_LAYOUT)/7_patch.spef
	@$(MAKE) --no-print-directory $(ECO_HELD) handoff $(ECO_HANDOFF_VARIABLES)

handoff-eco-update: handoff-eco
	@$(MAKE) --no-print-directory $(ECO_HELD) handoff-update $(ECO_HANDOFF_VARIABLES)

# ----------------------------------------------------------------------
# Sign-off of the patched top
# ----------------------------------------------------------------------

# The slices keep their release 1.3 sign-off, whose report the levels
# check reads. The project's own checks of the patch run after the
# sign-off command, whatever its verdict, and a failure of either fails
# the target.
ECO_OWN_CHECKS := eco-property eco-checks eco-masks check-flat-timing-eco report-eco-paths

.PHONY: signoff-eco
signoff-eco: $(ECO_LAYOUT)/7_patch.gds $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) signoff-slice handoff-eco
	@status=0; \
	signoff run signoff/dpi_top_eco.toml -j $(THREADS) -D build=$(BUILD) -D slice_views=$(SLICE_VIEWS) \
	  --out $(BUILD)/signoff/dpi_top_eco || status=1; \
	$(MAKE) --no-print-directory $(ECO_HELD) $(ECO_OWN_CHECKS) || status=1; \
	exit $$status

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

.PHONY: selftest-eco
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
	@echo "eco-base         routed DEF and GDS of both levels against the release 1.3 sums"
	@echo "selftest-eco-base  a changed sum, must fail"
	@echo "patch-top        metal-only patch of the routed release 1.3 top: DEF, netlist, parasitics, GDS"
	@echo "                 (ECO_PATCH, ECO_BASE_STAGE=6_final)"
	@echo "eco-synth        synthesis of the patched sources of dpi_top"
	@echo "report-eco-paths worst setup (SS) and hold (FF) through the patch nets, sign-off's extraction"
	@echo "check-flat-timing-eco  flat timing of the patched top with the release 1.3 slices"
	@echo "handoff-eco      hand-off of the patched top (handoff-eco-update copies its small views)"
	@echo "signoff-eco      sign-off of the patched top (signoff/dpi_top_eco.toml)"
	@echo "eco-proof        enable logic of the patch against its formula, every input value"
	@echo "selftest-eco-proof  the enable check on a mutant gate, must fail"
	@echo "selftest-eco     bad patch tables that the patch must refuse"
