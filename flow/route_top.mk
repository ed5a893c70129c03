# ----------------------------------------------------------------------
# route_top.mk
# Routed slice views, clock tree, routing and GDS of the top
# ----------------------------------------------------------------------

# Include this after flow/route.mk, whose settings, hooks, GDS inputs and
# routed slice the rules below take over.

TOP_ROUTE_ENV = $(TOP_ENV) LAYOUT_HOOKS=$(ROUTE_HOOKS)
TOP_ECO_ENV   = $(TOP_ROUTE_ENV) ECO_PARASITICS="$(TOP_ECO_PARASITICS)"
TOP_MODES    := $(wildcard constraints/dpi_top/*.sdc)

# Sign-off's SPEF files of an earlier top run (SS, FF), for the ECO stage
# to repair on; empty for its own extraction.
TOP_ECO_PARASITICS ?=

TOP_FINAL_DEF     := $(TOP_LAYOUT)/6_final.def
TOP_FINAL_GDS     := $(TOP_LAYOUT)/6_final.gds
TOP_POWER_SOURCES := signoff/dpi_top_power.toml

# ----------------------------------------------------------------------
# Slice views from the routed slice
# ----------------------------------------------------------------------

# The routed views replace those of the placed slice in the same folder,
# which sign-off and the top's floorplan read. They are written after the
# placed ones, so that a parallel make never writes both at once.
SLICE_ROUTED_VIEWS := $(TOP_LAYOUT)/slice_views_routed.done

$(SLICE_ROUTED_VIEWS): $(SLICE_LAYOUT)/6_final.odb $(SLICE_LAYOUT)/6_final.spef \
                       $(call source_stamps,$(SLICE_VIEWS_SDC) flow/slice_views_routed.tcl) | $(SLICE_VIEW_FILES)
	$(call run_stage,$(SLICE_ENV) LAYOUT_CORNER=SS,flow/slice_views_routed.tcl,$(SLICE_VIEWS)/routed_ss.log)
	$(call run_stage,$(SLICE_ENV) LAYOUT_CORNER=FF,flow/slice_views_routed.tcl,$(SLICE_VIEWS)/routed_ff.log)
	$(call run_stage,$(SLICE_ENV) LAYOUT_CORNER=TT,flow/slice_views_routed.tcl,$(SLICE_VIEWS)/routed_tt.log)
	@mkdir -p $(@D)
	@touch $@

# The top is placed again whenever the routed views change. CI places
# the top on the placed slice's views (TOP_VIEWS=placed), so that it need
# not route the slice first.
TOP_VIEWS ?= routed
ifeq ($(TOP_VIEWS),routed)
$(TOP_LAYOUT)/2_1_floorplan.odb: $(SLICE_ROUTED_VIEWS)
endif

# ----------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------

$(TOP_LAYOUT)/4_2_cts_repair.odb: $(TOP_LAYOUT)/3_4_place.odb \
  $(call source_stamps,flow/dpi_top/clock_tree.tcl $(SCAN_REORDER) $(ROUTE_SETTINGS) $(ROUTE_HOOKS) $(TOP_MODES))
	$(call run_stage,$(TOP_ROUTE_ENV),flow/dpi_top/clock_tree.tcl,$(TOP_LAYOUT)/4_cts.log)

$(TOP_LAYOUT)/4_1_cts.odb: $(TOP_LAYOUT)/4_2_cts_repair.odb ;

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_LAYOUT)/4_2_cts_repair.odb $(call source_stamps,flow/route.tcl)
	$(call run_stage,$(TOP_ROUTE_ENV),flow/route.tcl,$(TOP_LAYOUT)/5_route.log)

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/5_2_route.odb ;

$(TOP_LAYOUT)/5_3_eco.odb: $(TOP_LAYOUT)/5_2_route.odb $(call source_stamps,flow/eco.tcl) $(TOP_ECO_PARASITICS)
	$(call run_stage,$(TOP_ECO_ENV),flow/eco.tcl,$(TOP_LAYOUT)/5_3_eco.log)

$(TOP_LAYOUT)/6_final.odb: $(TOP_LAYOUT)/5_3_eco.odb $(call source_stamps,flow/finish.tcl)
	$(call run_stage,$(TOP_ROUTE_ENV),flow/finish.tcl,$(TOP_LAYOUT)/6_final.log)

$(TOP_FINAL_DEF) $(TOP_LAYOUT)/6_final.v $(TOP_LAYOUT)/6_final.spef: $(TOP_LAYOUT)/6_final.odb ;

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The top is streamed with the slice as an empty cell, which then takes
# the routed slice's own layout, so that the four instances share it.
# LEF paths are given in full, because the reader counts them from the
# DEF's folder.
TOP_GDS_LEFS := $(GDS_LEFS) $(abspath $(SLICE_VIEWS)/dpi_slice.lef)

# Arguments: DEF (or the top's own GDS for the merge), output, log. The
# metal-patched top is streamed by the same commands.
top_gds    = $(PYTHON) scripts/def_to_gds.py --def $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)|dpi_slice' \
  --out $(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }
merged_gds = $(PYTHON) scripts/merge_gds.py --top $(1) --block dpi_slice=$(SLICE_FINAL_GDS) \
  --out $(2) >> $(3) 2>&1 || { tail -5 $(3); exit 1; }

$(TOP_LAYOUT)/6_final_top.gds: $(TOP_FINAL_DEF) $(call source_stamps,scripts/def_to_gds.py)
	@echo "gds $@"
	@$(call top_gds,$<,$@,$(TOP_LAYOUT)/6_final_gds.log)

$(TOP_FINAL_GDS): $(TOP_LAYOUT)/6_final_top.gds $(SLICE_FINAL_GDS) $(call source_stamps,scripts/merge_gds.py)
	@echo "gds $@"
	@$(call merged_gds,$<,$@,$(TOP_LAYOUT)/6_final_gds.log)

# ----------------------------------------------------------------------
# Bump sources for the IR drop check
# ----------------------------------------------------------------------

$(TOP_POWER_SOURCES): $(TOP_FINAL_DEF) scripts/bump_sources.py
	@echo "bump sources $@"
	@$(PYTHON) scripts/bump_sources.py --def $< --out $@

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The routed top that the views and the hand-off are taken from: the
# release's own, or a metal-patched copy when make is called with these
# set to its folder, stage and merged GDS.
HANDOFF_TOP_LAYOUT ?= $(TOP_LAYOUT)
HANDOFF_TOP_STAGE  ?= 6_final
HANDOFF_TOP_GDS    ?= $(TOP_FINAL_GDS)
HANDOFF_TOP        := $(HANDOFF_TOP_LAYOUT)/$(HANDOFF_TOP_STAGE)

# The top's abstract and one timing view per corner, each corner in a
# session of its own, from constraints without drivers, derates or case
# analysis on the test ports.
TOP_VIEWS_DIR   := $(BUILD)/dpi_top/views
TOP_VIEWS_SDC   := constraints/dpi_top/views/views.sdc
TOP_VIEWS_FILES := $(TOP_VIEWS_DIR)/dpi_top.lef \
                   $(foreach corner,ss ff tt,$(TOP_VIEWS_DIR)/dpi_top_$(corner).lib)
TOP_VIEWS_ENV    = $(TOP_ENV) LAYOUT_DIR=$(HANDOFF_TOP_LAYOUT) VIEWS_STAGE=$(HANDOFF_TOP_STAGE) \
                   TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) TOP_VIEWS_SDC=$(TOP_VIEWS_SDC)

$(TOP_VIEWS_DIR)/views.done: $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef \
  $(call source_stamps,$(TOP_VIEWS_SDC) constraints/dpi_top/functional.sdc flow/top_views.tcl)
	$(call run_stage,$(TOP_VIEWS_ENV) LAYOUT_CORNER=SS,flow/top_views.tcl,$(TOP_VIEWS_DIR)/views_ss.log)
	$(call run_stage,$(TOP_VIEWS_ENV) LAYOUT_CORNER=FF,flow/top_views.tcl,$(TOP_VIEWS_DIR)/views_ff.log)
	$(call run_stage,$(TOP_VIEWS_ENV) LAYOUT_CORNER=TT,flow/top_views.tcl,$(TOP_VIEWS_DIR)/views_tt.log)
	@touch $@

$(TOP_VIEWS_FILES): $(TOP_VIEWS_DIR)/views.done ;

.PHONY: top-views
top-views: $(TOP_VIEWS_FILES)

# ----------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------

# Each mode's constraints are written out whole, with the port budgets
# that count from the routed tree's mean arrival resolved to numbers, so
# that integration can read them without the sign-off command's helper.
# Sign-off times the constraints in OpenROAD, so the arrivals and port
# slacks are read there too, one session for each mode and corner.
HANDOFF_SDC_DIR   := $(BUILD)/dpi_top/handoff_sdc
HANDOFF_MODES     := func mbist shift capture
HANDOFF_THREADS   ?= 2
HANDOFF_TIMEOUT_S ?= 900
HANDOFF_TOLERANCE := 0.1
HANDOFF_CASES     := tests/cases/handoff_sdc
TCLSH             ?= tclsh

HANDOFF_SDC_CORNERS   := SS TT FF
HANDOFF_SDC_FILES     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
                           $(HANDOFF_SDC_DIR)/dpi_top_$(mode)_$(call lower,$(corner)).sdc))
HANDOFF_COMPARE_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
                           $(HANDOFF_SDC_DIR)/compare_$(mode)_$(corner).txt))

lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
HANDOFF_SDC_INPUTS     = $(HANDOFF_TOP).def $(HANDOFF_TOP).spef $(SLICE_ROUTED_VIEWS) $(call source_stamps,scripts/port_timing.tcl scripts/read_kit.tcl)

STA_RUN = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# A session that fails, stops or runs past its time leaves no report.
# Arguments: constraints, corner, report.
port_timing = PLATFORM_DIR=$(PLATFORM_DIR) \
  PORT_CORNER=$(2) \
  PORT_SDC=$(1) \
  PORT_DEF=$(HANDOFF_TOP).def \
  PORT_SPEF=$(HANDOFF_TOP).spef \
  PORT_SLICE_LEF=$(SLICE_VIEWS)/dpi_slice.lef \
  PORT_SLICE_LIB=$(SLICE_VIEWS)/dpi_slice_$(call lower,$(2)).lib \
  PORT_REPORT=$(3) \
  timeout $(HANDOFF_TIMEOUT_S) $(STA_RUN) scripts/port_timing.tcl > $(basename $(3)).log 2>&1 \
  || { rm -f $(3); grep -h "^FAIL\|^constraints:\|ERROR\|^Error" $(basename $(3)).log | head -5; \
       echo "FAIL  port timing $(notdir $(1)) $(2): no report ($(basename $(3)).log)"; exit 1; }

# Arguments: mode, corner.
define handoff_sdc_sessions
$(HANDOFF_SDC_DIR)/mode_$(1)_$(2).txt: $(HANDOFF_SDC_INPUTS) $(call source_stamps,$(TOP_MODES))
	@mkdir -p $$(@D)
	@echo "port timing $(1) $(2), mode constraints"
	@$$(call port_timing,constraints/dpi_top/$(1).sdc,$(2),$$@)

$(HANDOFF_SDC_DIR)/handoff_$(1)_$(2).txt: $(HANDOFF_SDC_INPUTS) $(HANDOFF_SDC_DIR)/dpi_top_$(1)_$(call lower,$(2)).sdc
	@echo "port timing $(1) $(2), hand-off constraints"
	@$$(call port_timing,$(HANDOFF_SDC_DIR)/dpi_top_$(1)_$(call lower,$(2)).sdc,$(2),$$@)

# Each file resolves the budgets with one corner's arrivals, the late one
# for -max and the early one for -min, so that setup and hold both stand
# at that corner.
$(HANDOFF_SDC_DIR)/dpi_top_$(1)_$(call lower,$(2)).sdc: $(HANDOFF_SDC_DIR)/mode_$(1)_$(2).txt \
                                                        $(call source_stamps,scripts/handoff_sdc.tcl $(TOP_MODES))
	@$(TCLSH) scripts/handoff_sdc.tcl $(1) constraints/dpi_top/$(1).sdc $$< $$< $$@

$(HANDOFF_SDC_DIR)/compare_$(1)_$(2).txt: $(HANDOFF_SDC_DIR)/mode_$(1)_$(2).txt $(HANDOFF_SDC_DIR)/handoff_$(1)_$(2).txt \
                                          $(call source_stamps,scripts/compare_port_timing.tcl)
	@$(TCLSH) scripts/compare_port_timing.tcl $(1) $(HANDOFF_TOLERANCE) $$@ $$(word 1,$$^) $$(word 2,$$^)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_sessions,$(mode),$(corner)))))

.PHONY: handoff-sdc check-handoff-sdc selftest-handoff-sdc
handoff-sdc: $(HANDOFF_SDC_FILES)

# The verdicts stand in the comparison files, so that a later call that
# reruns nothing prints them again.
check-handoff-sdc: $(HANDOFF_COMPARE_FILES)
	@grep -h "^pass\|^note\|^FAIL" $^
	@echo "HANDOFF SDC PASS: $(words $(HANDOFF_MODES)) modes at $(words $(HANDOFF_SDC_CORNERS)) corners, each loaded without warnings"

# The command runs in a shell of its own, so that its exit is caught.
# Arguments: case, command, expected message.
handoff_refuses = status=0; \
  ( $(2) ) > $(HANDOFF_SELFTEST)/$(1).out 2>&1 || status=$$?; \
  if [ $$status -eq 0 ]; then \
    echo "FAIL  selftest-handoff-sdc $(1): the bad input was taken"; exit 1; \
  fi; \
  if ! grep -q '$(3)' $(HANDOFF_SELFTEST)/$(1).out; then \
    tail -5 $(HANDOFF_SELFTEST)/$(1).out; \
    echo "FAIL  selftest-handoff-sdc $(1): refused for another reason"; exit 1; \
  fi; \
  echo "pass  selftest-handoff-sdc $(1): exit $$status, $$(grep -m1 '$(3)' $(HANDOFF_SELFTEST)/$(1).out)"

HANDOFF_SELFTEST := $(HANDOFF_SDC_DIR)/selftest
HANDOFF_FUNC      = $(HANDOFF_SDC_DIR)/mode_func_SS.txt

# A mode file that leans on the helper in a way the generator cannot
# resolve, a port that the top does not have, and one budget 10 ps off.
HANDOFF_STRAY_RUN  = $(TCLSH) scripts/handoff_sdc.tcl func $(HANDOFF_CASES)/stray_arrival.sdc $(HANDOFF_FUNC) $(HANDOFF_FUNC) \
  $(HANDOFF_SELFTEST)/stray_arrival.sdc
HANDOFF_PORT_RUN   = $(call port_timing,$(HANDOFF_SELFTEST)/missing_port.sdc,SS,$(HANDOFF_SELFTEST)/missing_port_SS.txt)
HANDOFF_BUDGET_RUN = $(TCLSH) scripts/compare_port_timing.tcl func $(HANDOFF_TOLERANCE) $(HANDOFF_SELFTEST)/budget_off.txt \
  $(HANDOFF_FUNC) $(HANDOFF_SELFTEST)/budget_off_SS.txt

selftest-handoff-sdc: $(HANDOFF_FUNC) $(HANDOFF_SDC_DIR)/dpi_top_func_ss.sdc
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	@$(call handoff_refuses,stray_arrival,$(HANDOFF_STRAY_RUN),^FAIL  handoff sdc func: unparsed line)
	@sed -f $(HANDOFF_CASES)/missing_port.sed $(HANDOFF_SDC_DIR)/dpi_top_func_ss.sdc > $(HANDOFF_SELFTEST)/missing_port.sdc
	@$(call handoff_refuses,missing_port,$(HANDOFF_PORT_RUN),^FAIL  port timing missing_port.sdc SS: warnings in)
	@sed -f $(HANDOFF_CASES)/budget_off.sed $(HANDOFF_SDC_DIR)/dpi_top_func_ss.sdc > $(HANDOFF_SELFTEST)/budget_off.sdc
	@$(call port_timing,$(HANDOFF_SELFTEST)/budget_off.sdc,SS,$(HANDOFF_SELFTEST)/budget_off_SS.txt)
	@$(call handoff_refuses,budget_off,$(HANDOFF_BUDGET_RUN),^FAIL  handoff sdc func SS setup: .* differ from the mode constraints)

# ----------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------

# Everything that chip integration takes, in one folder with the SHA-256
# of each file. The small views are committed in handoff/ as well, where
# sign-off compares them with the ones built here.
HANDOFF_DIR        := $(BUILD)/handoff
HANDOFF_COMMITTED  ?= handoff
HANDOFF_TEST_DIR   := $(BUILD)/test_handoff
HANDOFF_TEST_NAMES := dpi_top_scan_chains.txt dpi_slice_scan_chains.txt dpi_top_tap.txt dpi_top_mbist_vectors.txt
HANDOFF_CORNERS    := ss tt ff

HANDOFF_SMALL := dpi_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),dpi_top_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),dpi_top_$(mode)_$(corner).sdc)) \
                 dpi_top_pins.txt \
                 $(HANDOFF_TEST_NAMES)

# ASAP7 has one set of extraction rules, so the SS parasitics of each
# level are also those of TT and FF, as links to one file.
HANDOFF_FILES = $(HANDOFF_TOP_GDS):dpi_top.gds \
                $(TOP_VIEWS_DIR)/dpi_top.lef:dpi_top.lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS_DIR)/dpi_top_$(corner).lib:dpi_top_$(corner).lib) \
                $(HANDOFF_TOP).v:dpi_top.v \
                $(SLICE_LAYOUT)/6_final.v:dpi_slice.v \
                $(HANDOFF_TOP).spef:dpi_top_ss.spef \
                $(SLICE_LAYOUT)/6_final.spef:dpi_slice_ss.spef \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF_SDC_DIR)/dpi_top_$(mode)_$(corner).sdc:dpi_top_$(mode)_$(corner).sdc)) \
                flow/top_pins.txt:dpi_top_pins.txt \
                $(foreach name,$(HANDOFF_TEST_NAMES),$(HANDOFF_TEST_DIR)/$(name):$(name)) \
                $(HANDOFF_COMMITTED)/README.rst:README.rst

.PHONY: handoff handoff-tests handoff-update

# The test files come from the target test-handoff, which a checkout
# without its make include does not have.
HANDOFF_TEST_TARGET ?= test-handoff

handoff-tests:
	@$(MAKE) --no-print-directory $(HANDOFF_TEST_TARGET) || \
	  { echo "handoff: make $(HANDOFF_TEST_TARGET) failed or does not exist, and the hand-off needs its test files" >&2; exit 1; }
	@for name in $(HANDOFF_TEST_NAMES); do \
	  test -s $(HANDOFF_TEST_DIR)/$$name || { echo "handoff: $(HANDOFF_TEST_TARGET) wrote no $(HANDOFF_TEST_DIR)/$$name" >&2; exit 1; }; \
	done

handoff: $(TOP_VIEWS_FILES) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP).v $(SLICE_LAYOUT)/6_final.v \
         $(HANDOFF_TOP).spef $(SLICE_LAYOUT)/6_final.spef $(HANDOFF_COMPARE_FILES) handoff-tests
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@$(foreach entry,$(HANDOFF_FILES),cp $(word 1,$(subst :, ,$(entry))) $(HANDOFF_DIR)/$(word 2,$(subst :, ,$(entry))) &&) true
	@$(foreach level,dpi_top dpi_slice,$(foreach corner,tt ff,ln $(HANDOFF_DIR)/$(level)_ss.spef $(HANDOFF_DIR)/$(level)_$(corner).spef &&)) true
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@grep -h "^pass\|^note\|^FAIL" $(HANDOFF_COMPARE_FILES)
	@echo "hand-off in $(HANDOFF_DIR): $$(find $(HANDOFF_DIR) -type f | wc -l) files"

# The built small views replace the committed ones, to be committed with
# the run that made them.
handoff-update: handoff
	@$(foreach name,$(HANDOFF_SMALL),cp $(HANDOFF_DIR)/$(name) $(HANDOFF_COMMITTED)/$(name) &&) true
	@echo "$(HANDOFF_COMMITTED)/: $(words $(HANDOFF_SMALL)) small views from $(HANDOFF_DIR)"

# ----------------------------------------------------------------------
# Pictures of the routed levels
# ----------------------------------------------------------------------

$(SLICE_LAYOUT)/dpi_slice_routed.png: $(SLICE_LAYOUT)/6_final.def $(call source_stamps,flow/picture.tcl)
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_MACROS="fakeram_256x128" \
	  $(PICTURE_RUN) flow/picture.tcl > $(SLICE_LAYOUT)/picture_routed.log 2>&1 \
	  || { tail -5 $(SLICE_LAYOUT)/picture_routed.log; exit 1; }
	@echo "picture $@"

$(TOP_LAYOUT)/dpi_top_routed.png: $(TOP_FINAL_DEF) $(SLICE_VIEWS)/dpi_slice.lef $(call source_stamps,flow/picture.tcl)
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_MACROS="fakeram_256x64 fakeram7_256x32" \
	  PICTURE_BLOCKS=$(SLICE_VIEWS)/dpi_slice.lef \
	  $(PICTURE_RUN) flow/picture.tcl > $(TOP_LAYOUT)/picture_routed.log 2>&1 \
	  || { tail -5 $(TOP_LAYOUT)/picture_routed.log; exit 1; }
	@echo "picture $@"

.PHONY: route-pictures doc-pictures
route-pictures: $(SLICE_LAYOUT)/dpi_slice_routed.png $(TOP_LAYOUT)/dpi_top_routed.png

# The documents' pictures of a build, with the README's small routed top.
doc-pictures: layout-pictures route-pictures
	cp $(SLICE_LAYOUT)/dpi_slice.png doc/images/dpi_slice_placed.png
	cp $(TOP_LAYOUT)/dpi_top.png doc/images/dpi_top_placed.png
	cp $(SLICE_LAYOUT)/dpi_slice_spares.png doc/images/dpi_slice_spares.png
	cp $(TOP_LAYOUT)/dpi_top_spares.png doc/images/dpi_top_spares.png
	cp $(SLICE_LAYOUT)/dpi_slice_routed.png doc/images/dpi_slice_routed.png
	cp $(TOP_LAYOUT)/dpi_top_routed.png doc/images/dpi_top_routed.png
	convert $(TOP_LAYOUT)/dpi_top_routed.png -resize 320x doc/images/dpi_top_routed_small.png

# ----------------------------------------------------------------------
# Final layout targets
# ----------------------------------------------------------------------

# The floorplan and scan check on both routed levels, with utilization
# counted without fill and the SLVT share of the final cells.
FINAL_LAYOUT_CHECK = $(PYTHON) scripts/check_floorplan --final \
  --slice-def $(SLICE_LAYOUT)/6_final.def --top-def $(TOP_FINAL_DEF) \
  --slice-lef $(SLICE_VIEWS)/dpi_slice.lef --platform $(PLATFORM_DIR) --flow flow

.PHONY: check-final-layout
check-final-layout: $(SLICE_LAYOUT)/6_final.def $(TOP_FINAL_DEF)
	$(FINAL_LAYOUT_CHECK)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: slice-views-routed route-top eco-top
slice-views-routed: $(SLICE_ROUTED_VIEWS)
route-top: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(TOP_POWER_SOURCES)
eco-top: $(TOP_LAYOUT)/5_3_eco.odb

help::
	@echo "slice-views-routed  abstract and per-corner timing views of the routed slice"
	@echo "route-top        dpi_top clock tree, routing, ECO, fill, DEF, GDS and bump sources"
	@echo "eco-top          ECO stage on the routed top (TOP_ECO_PARASITICS=SS.spef FF.spef)"
	@echo "check-final-layout  floorplan, scan and SLVT targets on both routed levels"
	@echo "route-pictures   pictures of both routed levels"
	@echo "doc-pictures     the documents' pictures of both levels, placed and routed, from BUILD"
	@echo "top-views        abstract and per-corner timing views of the routed top"
	@echo "handoff-sdc      stand-alone constraints of each mode, budgets from the routed tree"
	@echo "check-handoff-sdc  hand-off constraints loaded and their port slacks against the modes'"
	@echo "selftest-handoff-sdc  hand-off constraints checks on bad inputs, must fail"
	@echo "handoff          GDS, views, netlists, parasitics, constraints and test files for integration"
	@echo "handoff-update   copy the built small views into handoff/ for commit"
