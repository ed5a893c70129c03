# ----------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of dpi
# ----------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

BUILD   ?= build
THREADS := 4
PYTHON  ?= /usr/bin/python3
comma   := ,

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# LVT is the base flavour. Add SLVT here only for paths that miss the
# clock, and keep its share within the specification's limit.
VT_FLAVOURS ?= LVT

ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBS  := $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)

# Macro views come last, because the first library sets the units.
SS_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call ss_libs,$(vt))) $(MACRO_LIBS)

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

RTL_FILES   = $(shell sed -e 's|//.*||' rtl/files.f)
SLICE_FILES = $(filter rtl/common/% rtl/slice/%,$(RTL_FILES))
TOP_FILES   = $(RTL_FILES)

# ----------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------

# The platform's barred cells, and DFFHQx4, which has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

SYNTH_FILES_dpi_slice       = $(SLICE_FILES)
SYNTH_FILES_dpi_top         = $(TOP_FILES)
SYNTH_BLACKBOXES_dpi_slice :=
SYNTH_BLACKBOXES_dpi_top   := dpi_slice
SYNTH_SDC_dpi_slice        := constraints/dpi_slice/func.sdc
SYNTH_SDC_dpi_top          := constraints/dpi_top/func.sdc
SYNTH_NETLIST_dpi_slice    := $(BUILD)/dpi_slice/synth/synth.v
SYNTH_NETLIST_dpi_top      := $(BUILD)/dpi_top/synth/synth.v

# ----------------------------------------------------------------------
# Equivalence settings
# ----------------------------------------------------------------------

# EQ_NETLIST names the netlist to prove, EQ_SCAN=1 marks a scan-stitched
# one (scan_en held at 0 and scan_out removed on both sides).
EQ_NETLIST          ?= $(SYNTH_NETLIST_dpi_slice)
EQ_SCAN             ?= 0
EQ_TAG              ?= $(if $(filter 1,$(EQ_SCAN)),placed,synth)
EQ_DIR              := $(BUILD)/eq/dpi_slice.$(EQ_TAG)
EQ_CLOCKS_dpi_slice := clk

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs and settings
# changes, so a stage reruns on new content and not on new dates. The
# scratch file is named by process, because parallel sub-makes can check
# one stamp at the same time.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

# Committed sources of the layout stages count by content as well. Each
# has a stamp below the build folder whose date moves only when the
# file's hash changes. A missing stamp is written when the rules are read
# and dated at the epoch, so that a build folder kept across a new
# checkout of the same sources is reused.
STAMP_DIR     := $(BUILD)/stamps
source_stamp   = $(shell stamp=$(STAMP_DIR)/$(1).sha; test -f $$stamp || \
                   { mkdir -p $$(dirname $$stamp) && sha256sum $(1) | cut -d ' ' -f 1 > $$stamp && touch -d @0 $$stamp; }; \
                   echo $$stamp)
source_stamps  = $(foreach file,$(sort $(1)),$(call source_stamp,$(file)))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

FORCE:
.PHONY: FORCE
.SECONDARY:

# ----------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------

.PHONY: help
help::
	@echo "Results go below build/, or below the folder given as BUILD=folder."
	@echo ""
	@echo "sim              testbench runs of design.json in the simulator"
	@echo "selftest-bench   bad inputs that the testbench must refuse"
	@echo "synth-slice      synthesis of dpi_slice"
	@echo "synth-top        synthesis of dpi_top, dpi_slice as a black box"
	@echo "eq-slice         equivalence of a dpi_slice netlist with the RTL"
	@echo "                 (EQ_NETLIST=path, EQ_SCAN=1 for a scan-stitched one)"
	@echo "selftest-eq      equivalence on a netlist with one gate changed, must fail"
	@echo "early-slice      early sign-off of dpi_slice (placed DEF, else netlist)"
	@echo "early-top        early sign-off of dpi_top (placed DEF, else netlist)"
	@echo "check-floorplan  floorplan and scan targets on the placed levels"
	@echo "ci               the checks of every landing"
	@echo "signoff          full sign-off of both levels (signoff-slice, signoff-top)"

# ----------------------------------------------------------------------
# Tool command lines and layout
# ----------------------------------------------------------------------

include tools/tools.mk
-include tools/layout.mk
-include tools/flat_timing.mk
-include flow/layout.mk
-include flow/route.mk
-include flow/route_top.mk
-include tools/checks.mk
-include tools/mbist_faults.mk
-include tools/test_handoff.mk
-include tools/scan_expect.mk
-include tools/reports.mk

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth-slice synth-top
synth-slice: $(SYNTH_NETLIST_dpi_slice)
synth-top: $(SYNTH_NETLIST_dpi_top)

# The SDC sources its neighbours, so the whole folder counts.
$(BUILD)/%/synth/inputs.sha: FORCE
	$(call write_stamp,rtl/files.f $(SYNTH_FILES_$*) $(wildcard $(dir $(SYNTH_SDC_$*))*.sdc) $(SYNTH_SCRIPT),\
	  $(SYNTH_VERSION) $(SS_LIBS) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES_$*))

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

.PHONY: eq-slice selftest-eq
eq-slice: $(EQ_DIR)/verdict.txt

$(EQ_DIR)/inputs.sha: FORCE
	$(call write_stamp,$(EQ_NETLIST) $(SLICE_FILES) $(EQ_JOB_TEMPLATE),\
	  $(EQ_VERSION) $(SS_LIBS) $(EQ_SCAN) $(EQ_CLOCKS_dpi_slice))

# ----------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------

# Each level is judged on its placed DEF where the layout flow gives
# one, else on its synthesized netlist.
EARLY_INPUT_dpi_slice = $(or $(SLICE_PLACED_DEF),$(SYNTH_NETLIST_dpi_slice))
EARLY_INPUT_dpi_top   = $(or $(TOP_PLACED_DEF),$(SYNTH_NETLIST_dpi_top))

.PHONY: early-slice early-top
early-slice: $(EARLY_INPUT_dpi_slice)
	signoff run signoff/dpi_slice.toml -j $(THREADS) --early $< --out $(BUILD)/dpi_slice/early

# The top's early run needs the slice's views, or it judges the scan
# inputs of slices that have no arcs yet.
early-top: $(EARLY_INPUT_dpi_top) | $(SLICE_VIEW_FILES)
	signoff run signoff/dpi_top.toml -j $(THREADS) --early $< --out $(BUILD)/dpi_top/early

# ----------------------------------------------------------------------
# Floorplan and scan target check
# ----------------------------------------------------------------------

.PHONY: check-floorplan
check-floorplan: $(SLICE_PLACED_DEF)
ifdef FLOORPLAN_CHECK
	$(FLOORPLAN_CHECK)
else
	@echo "the layout flow defines no floorplan check" >&2; exit 1
endif

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# Mutants and coverage join the function checks, since the testbench passes.
CI_MUTANTS ?= 1
CI_CHECKS  := lock,design,bench$(if $(filter 1,$(CI_MUTANTS)),$(comma)coverage$(comma)mutants)
CI_JOBS    := 3
CI_STEPS   := function-slice function-top eq-placed selftest-eq early-slice early-top check-floorplan \
              spares-placed counters-proof

.PHONY: ci ci-steps function-slice function-top eq-placed spares-placed

# Layout sessions get the same thread count as the other jobs, so that
# three jobs side by side stay within the machine's cores.
ci:
	$(MAKE) -j $(CI_JOBS) --keep-going --output-sync=target ci-steps LAYOUT_THREADS=$(THREADS) TOP_VIEWS=placed
	@echo "$(words $(CI_STEPS)) passed, 0 failed"

ci-steps: $(CI_STEPS)

function-slice:
	signoff run signoff/dpi_slice.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/dpi_slice/function

function-top:
	signoff run signoff/dpi_top.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/dpi_top/function

# The scan-stitched netlist from global placement is proved against the RTL.
eq-placed: $(SLICE_PLACED_NETLIST)
	$(if $(SLICE_PLACED_NETLIST),,@echo "the layout flow names no placed netlist" >&2; exit 1)
	$(MAKE) eq-slice EQ_NETLIST=$(SLICE_PLACED_NETLIST) EQ_SCAN=1

# The spare clusters and revision bits of both placed levels, and the
# report's refusal of bad layouts
spares-placed: $(SLICE_PLACED_DEF) $(TOP_PLACED_DEF)
	$(MAKE) report-spares selftest-spares SPARES_STAGE=placed

# ----------------------------------------------------------------------
# Property proof of the event counters
# ----------------------------------------------------------------------

# Every state in which low_full matches the low half is a start, and
# k-induction proves that match. The error counters must hold at all
# ones and the others wrap. The proof must fail on counters that all
# wrap, at holds_at_full, and on a hold gate that leaves out the high
# half's top bit, at counts_events. A time-out is a failure.
PROOF_DIR      := $(BUILD)/proof
PROOF_JOB      := eco/proof/event_counters.sby
PROOF_WRAPPER  := eco/proof/event_counters_proof.sv
PROOF_COUNTERS := rtl/top/event_counters.sv
PROOF_TIMEOUT  := 120

# Arguments: run name, event_counters source.
counters_proof = { mkdir -p $(PROOF_DIR) && \
  sed -e "s|@COUNTERS@|$(abspath $(2))|" -e "s|@PROOF@|$(abspath $(PROOF_WRAPPER))|" \
    $(PROOF_JOB) > $(PROOF_DIR)/$(1).sby && \
  timeout $(PROOF_TIMEOUT) sby -f -d $(PROOF_DIR)/$(1) $(PROOF_DIR)/$(1).sby > $(PROOF_DIR)/$(1).log 2>&1; }

# Arguments: run name, sed script that makes the bad counters, failed assertion.
define counters_proof_refuses
	@sed -f $(2) $(PROOF_COUNTERS) > $(PROOF_DIR)/event_counters_$(1).sv
	@! cmp -s $(PROOF_COUNTERS) $(PROOF_DIR)/event_counters_$(1).sv || \
	  { echo "FAIL  selftest-counters-proof $(1): $(2) changed nothing"; exit 1; }
	@if $(call counters_proof,$(1),$(PROOF_DIR)/event_counters_$(1).sv); then \
	  echo "FAIL  selftest-counters-proof $(1): the proof passed"; exit 1; fi
	@grep -q "DONE (FAIL" $(PROOF_DIR)/$(1).log && grep -q "failed assertion .*\.$(3) " $(PROOF_DIR)/$(1).log || \
	  { tail -8 $(PROOF_DIR)/$(1).log || true; \
	    echo "FAIL  selftest-counters-proof $(1): stopped for another reason ($(PROOF_DIR)/$(1).log)"; exit 1; }
	@echo "pass  selftest-counters-proof $(1): $$(grep -h -m1 'failed assertion .*\.$(3) ' $(PROOF_DIR)/$(1).log | \
	  sed 's/.*failed assertion/failed assertion/')"
endef

.PHONY: counters-proof selftest-counters-proof
counters-proof: selftest-counters-proof
	@if ! $(call counters_proof,counters,$(PROOF_COUNTERS)) || ! grep -q "DONE (PASS, rc=0)" $(PROOF_DIR)/counters.log; then \
	  tail -8 $(PROOF_DIR)/counters.log || true; \
	  echo "FAIL  counters-proof ($(PROOF_DIR)/counters.log)"; exit 1; \
	fi
	@echo "pass  counters-proof: $$(grep -h -m1 'successful proof' $(PROOF_DIR)/counters.log | sed 's/.*summary: //')"

selftest-counters-proof:
	@mkdir -p $(PROOF_DIR)
	$(call counters_proof_refuses,all_wrap,tests/cases/counters_all_wrap.sed,holds_at_full)
	$(call counters_proof_refuses,gate_mutant,tests/cases/eco/counters_gate_mutant.sed,counts_events)

help::
	@echo "counters-proof   property proof of the event counters, after the bad counters it must refuse"

# ----------------------------------------------------------------------
# Hardened blocks in the merged GDS
# ----------------------------------------------------------------------

# Each slice instance of the merged top GDS must span the place and take
# the orientation that the top's DEF gives it. Each case moves or turns
# one instance in a copy of the DEF and must be refused.
GDS_BLOCKS_CHECK = $(PYTHON) scripts/check_gds_blocks.py --gds $(TOP_FINAL_GDS) --top dpi_top \
  --block dpi_slice --lef $(SLICE_VIEWS)/dpi_slice.lef
GDS_BLOCKS_CASES := slice_shifted slice_unflipped

.PHONY: check-gds-blocks selftest-gds-blocks
check-gds-blocks: $(TOP_FINAL_GDS) $(TOP_FINAL_DEF)
	@$(GDS_BLOCKS_CHECK) --def $(TOP_FINAL_DEF)

selftest-gds-blocks: $(TOP_FINAL_GDS) $(TOP_FINAL_DEF)
	@mkdir -p $(BUILD)/checks/gds_blocks
	$(foreach case,$(GDS_BLOCKS_CASES),\
	  @sed -f tests/cases/gds_blocks/$(case).sed $(TOP_FINAL_DEF) > $(BUILD)/checks/gds_blocks/$(case).def$(newline)\
	  @if $(GDS_BLOCKS_CHECK) --def $(BUILD)/checks/gds_blocks/$(case).def > $(BUILD)/checks/gds_blocks/$(case).log 2>&1; then \
	    echo "FAIL  selftest-gds-blocks $(case): the check took the bad input"; exit 1; \
	  fi$(newline)\
	  @grep -q "GDS BLOCKS FAIL: 2 faults" $(BUILD)/checks/gds_blocks/$(case).log || \
	    { tail -3 $(BUILD)/checks/gds_blocks/$(case).log; echo "FAIL  selftest-gds-blocks $(case): refused for another reason"; exit 1; }$(newline)\
	  @echo "pass  selftest-gds-blocks $(case): $$(grep -h -m1 '^FAIL' $(BUILD)/checks/gds_blocks/$(case).log)"$(newline))

help::
	@echo "check-gds-blocks    slice instances of the merged GDS against the top's DEF"
	@echo "selftest-gds-blocks  moved and turned slices that that check must refuse"

# ----------------------------------------------------------------------
# DRC windows seen
# ----------------------------------------------------------------------

# The sign-off DRC deck runs on a sample of each die's windows, and
# --seed draws another. DRC_RUNS names the drc folders of runs on one GDS
# as NAME=FOLDER, and DRC_WINDOWS the die's windows as the runs' note
# gives them. The self-test drops one window's report from a copy of the
# first run, which must be refused.
DRC_RUNS    ?= default=$(BUILD)/signoff/dpi_top/drc
DRC_WINDOWS ?= 2728
DRC_WINDOWS_SELFTEST := $(BUILD)/checks/drc_windows

.PHONY: report-drc-windows selftest-drc-windows
report-drc-windows:
	@$(PYTHON) scripts/drc_windows.py --windows $(DRC_WINDOWS) $(DRC_RUNS)

selftest-drc-windows:
	@rm -rf $(DRC_WINDOWS_SELFTEST)
	@mkdir -p $(DRC_WINDOWS_SELFTEST)/run
	@cp $(lastword $(subst =, ,$(firstword $(DRC_RUNS))))/window* $(DRC_WINDOWS_SELFTEST)/run/
	@rm $(DRC_WINDOWS_SELFTEST)/run/window0.lyrdb
	@if $(PYTHON) scripts/drc_windows.py --windows $(DRC_WINDOWS) bad=$(DRC_WINDOWS_SELFTEST)/run \
	  > $(DRC_WINDOWS_SELFTEST)/run.log 2>&1; then \
	  echo "FAIL  selftest-drc-windows: the report took a run with a missing report"; exit 1; \
	fi
	@grep -q "windows but .* reports" $(DRC_WINDOWS_SELFTEST)/run.log || \
	  { cat $(DRC_WINDOWS_SELFTEST)/run.log; echo "FAIL  selftest-drc-windows: refused for another reason"; exit 1; }
	@echo "pass  selftest-drc-windows: $$(tail -1 $(DRC_WINDOWS_SELFTEST)/run.log)"

# The placed cells under the markers of chosen rules in one top DRC run,
# followed into the slice copies. The layouts are read as they stand in
# BUILD and not rebuilt.
DRC_MARKER_RUN   ?= $(BUILD)/signoff/dpi_top/drc
DRC_MARKER_RULES ?= GATE

.PHONY: report-drc-marker-cells
report-drc-marker-cells:
	@$(PYTHON) scripts/drc_marker_cells.py --def $(TOP_FINAL_DEF) --block dpi_slice=$(SLICE_FINAL_DEF) \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) --rules '$(DRC_MARKER_RULES)' $(DRC_MARKER_RUN)/violations.txt

help::
	@echo "report-drc-windows  windows of the die that DRC runs have seen (DRC_RUNS=name=folder ...)"
	@echo "selftest-drc-windows  a run with a missing window report, must be refused"
	@echo "report-drc-marker-cells  placed cells under the markers of DRC_MARKER_RULES in DRC_MARKER_RUN"

# ----------------------------------------------------------------------
# Block totals
# ----------------------------------------------------------------------

# Placed instances of both routed levels, and the area and power that
# sign-off reports, added up over the top and its slice copies.
.PHONY: report-block-totals
report-block-totals:
	@$(PYTHON) scripts/block_totals.py --slice-def $(SLICE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --slice-report $(BUILD)/signoff/dpi_slice/report.json --top-report $(BUILD)/signoff/dpi_top/report.json

help::
	@echo "report-block-totals  instances, hold buffers, area and power of the whole block"

# ----------------------------------------------------------------------
# Spare clusters and revision bits
# ----------------------------------------------------------------------

# Spare clusters, their reach and pins, and the revision bits of the top,
# read from the routed DEFs, or with SPARES_STAGE=placed from the placed
# ones. The layouts are read as they stand in BUILD and not rebuilt.
SPARES_STAGE     ?= final
SPARES_SLICE_DEF ?= $(if $(filter placed,$(SPARES_STAGE)),$(SLICE_PLACED_DEF),$(SLICE_FINAL_DEF))
SPARES_TOP_DEF   ?= $(if $(filter placed,$(SPARES_STAGE)),$(TOP_PLACED_DEF),$(TOP_FINAL_DEF))
SPARES_REPORT    := $(BUILD)/reports/spares.txt
SPARES_SELFTEST  := $(BUILD)/checks/spares
# A register that a waiver names may lie beyond the reach, up to the
# waiver's own distance; each waiver has its row in signoff/pending.
SPARES_WAIVERS   := flow/spare_reach_waivers.txt
SPARES_CHECK      = $(PYTHON) scripts/spare_report.py $(addprefix --lef ,$(TOP_GDS_LEFS)) --waive $(SPARES_WAIVERS)

# Arguments: case, level (slice or top), message. The case's sed script
# turns the level's DEF into a bad one, which the report must refuse with
# a fault that matches the message and that the layout as built lacks.
define spares_case
	@sed -f tests/cases/spares_$(1).sed $(if $(filter top,$(2)),$(SPARES_TOP_DEF),$(SPARES_SLICE_DEF)) \
	  > $(SPARES_SELFTEST)/$(1).def
	@if $(SPARES_CHECK) --$(2)-def $(SPARES_SELFTEST)/$(1).def > $(SPARES_SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL  selftest-spares $(1): the report took the bad layout"; exit 1; \
	fi
	@fault=$$(grep -h -m1 "$(3)" $(SPARES_SELFTEST)/$(1).log) || \
	  { tail -3 $(SPARES_SELFTEST)/$(1).log; echo "FAIL  selftest-spares $(1): refused for another reason"; exit 1; }; \
	! grep -qxF "$$fault" $(SPARES_SELFTEST)/$(2).log || \
	  { echo "FAIL  selftest-spares $(1): the layout as built has that fault already"; exit 1; }; \
	echo "pass  selftest-spares $(1): $$fault"
	@rm -f $(SPARES_SELFTEST)/$(1).def
endef

.PHONY: report-spares selftest-spares
report-spares:
	@mkdir -p $(dir $(SPARES_REPORT))
	@$(SPARES_CHECK) --slice-def $(SPARES_SLICE_DEF) --top-def $(SPARES_TOP_DEF) | tee $(SPARES_REPORT)

selftest-spares:
	@rm -rf $(SPARES_SELFTEST)
	@mkdir -p $(SPARES_SELFTEST)
	@$(SPARES_CHECK) --slice-def $(SPARES_SLICE_DEF) > $(SPARES_SELFTEST)/slice.log 2>&1 || true
	@$(SPARES_CHECK) --top-def $(SPARES_TOP_DEF) > $(SPARES_SELFTEST)/top.log 2>&1 || true
	$(call spares_case,no_clusters,slice,no spare cluster)
	$(call spares_case,column_moved,slice,registers lie farther than 30 um from every cluster)
	$(call spares_case,counters_bare,top,clusters lie within 50 um of the counters.* fewer than 8)
	$(call spares_case,output_connected,slice,spare output spare_0_0_nand2_0 Y is on net)
	$(call spares_case,input_moved,slice,spare input spare_0_0_nand2_0 A is on net spare_1_0_tie_lo)
	$(call spares_case,cell_missing,slice,cluster spare_0_0 does not hold exactly its 14 cells: lacks xor2)
	$(call spares_case,revision_swapped,top,u_tie is TIE[HILO]*x1_ASAP7_75t_L$(comma) g_[a-z]* needs TIE[HILO]*x1_ASAP7_75t_L)
	$(call spares_case,revision_other_driving,top,revision bit ID.3.: u_other H drives net)
	$(call spares_case,component_split,slice,is not placed on its own line)
	$(call spares_case,connection_unparsed,slice,has a connection that is not)
	$(call spares_case,pin_twice,slice,spare_0_0_nand2_0 A is on nets)
	$(call spares_case,nets_cut,slice,ends inside its NETS section)
	$(call spares_case,master_unknown,slice,no LEF size for INVx2_ASAP7_75t_Q)
	$(call check_refuses,selftest-spares missing_def,$(SPARES_SELFTEST)/missing_def.log,No such file or directory,\
	  $(SPARES_CHECK) --slice-def $(SPARES_SELFTEST)/absent.def)
	@sed -f tests/cases/spares_waiver_tight.sed $(SPARES_TOP_DEF) > $(SPARES_SELFTEST)/waiver_tight.def
	@! cmp -s $(SPARES_TOP_DEF) $(SPARES_SELFTEST)/waiver_tight.def
	$(call check_refuses,selftest-spares waiver_tight,$(SPARES_SELFTEST)/waiver_tight.log,farther than 30 um from every cluster$(comma) the farthest u_tap.result_shift,\
	  $(SPARES_CHECK) --waive tests/cases/spares_waiver_tight.txt --top-def $(SPARES_SELFTEST)/waiver_tight.def)
	@rm -f $(SPARES_SELFTEST)/waiver_tight.def

help::
	@echo "report-spares        spare clusters, their reach and pins, and the revision bits"
	@echo "                     (SPARES_STAGE=placed for the placed DEFs)"
	@echo "selftest-spares      bad layouts that the spare report must refuse"

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: signoff signoff-slice signoff-top
signoff: signoff-slice signoff-top

# Each level's run goes below the build folder, where the top's levels
# check reads the slice's report. The project's own checks run after the
# command on the same layouts, whatever its verdict, and a failure of
# either fails the target.
SIGNOFF_OWN_CHECKS := checks check-final-layout check-flat-timing check-gds-blocks check-slice-budgets counters-proof \
                      report-spares

signoff-slice: route-slice
	signoff run signoff/dpi_slice.toml -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/dpi_slice

# The hand-off is built first, because the top's sign-off compares the
# committed small views with the ones just built.
signoff-top: route-top signoff-slice handoff
	@status=0; \
	signoff run signoff/dpi_top.toml -j $(THREADS) -D build=$(BUILD) -D slice_views=$(SLICE_VIEWS) \
	  --out $(BUILD)/signoff/dpi_top || status=1; \
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) || status=1; \
	exit $$status
