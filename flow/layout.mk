# ----------------------------------------------------------------------
# layout.mk
# Layout stages of both levels through placement
# ----------------------------------------------------------------------

LAYOUT_THREADS ?= 8

SLICE_LAYOUT := $(BUILD)/dpi_slice/layout
TOP_LAYOUT   := $(BUILD)/dpi_top/layout
SLICE_VIEWS  := $(BUILD)/dpi_slice/views
SLICE_CASES  := $(SLICE_LAYOUT)/cases

SLICE_SDC       ?= constraints/dpi_slice/func.sdc
SLICE_VIEWS_SDC ?= constraints/dpi_slice/views.sdc
TOP_SDC         ?= constraints/dpi_top/func.sdc

# A level's constraints source the other files of their folder.
SLICE_SDC_FILES = $(SLICE_SDC) $(wildcard constraints/dpi_slice/*.sdc)
TOP_SDC_FILES   = $(TOP_SDC) $(wildcard constraints/dpi_top/*.sdc)

SLICE_SETTINGS := flow/dpi_slice/settings.tcl
TOP_SETTINGS   := flow/dpi_top/settings.tcl
FLOW_COMMON    := flow/common.tcl flow/slice_pins.txt

SLICE_PLACED_DEF     := $(SLICE_LAYOUT)/3_4_place.def
SLICE_PLACED_NETLIST := $(SLICE_LAYOUT)/3_4_place.v
TOP_PLACED_DEF       := $(TOP_LAYOUT)/3_4_place.def

SLICE_VIEW_FILES := $(SLICE_VIEWS)/dpi_slice.lef \
                    $(foreach corner,ss ff tt,$(SLICE_VIEWS)/dpi_slice_$(corner).lib)

# ----------------------------------------------------------------------
# Stage sessions
# ----------------------------------------------------------------------

# Arguments: level, layout folder, settings, netlist, constraints.
layout_env = PLATFORM_DIR=$(PLATFORM_DIR) \
             LAYOUT_LEVEL=$(1) \
             LAYOUT_DIR=$(2) \
             LAYOUT_SETTINGS=$(3) \
             LAYOUT_NETLIST=$(4) \
             LAYOUT_SDC=$(5) \
             LAYOUT_THREADS=$(LAYOUT_THREADS) \
             SLICE_VIEWS=$(SLICE_VIEWS) \
             SLICE_VIEWS_SDC=$(SLICE_VIEWS_SDC)

SLICE_ENV = $(call layout_env,dpi_slice,$(SLICE_LAYOUT),$(SLICE_SETTINGS),$(SYNTH_NETLIST_dpi_slice),$(SLICE_SDC))
TOP_ENV   = $(call layout_env,dpi_top,$(TOP_LAYOUT),$(TOP_SETTINGS),$(SYNTH_NETLIST_dpi_top),$(TOP_SDC))

# Arguments: environment, stage script, log.
define run_stage
	@mkdir -p $(dir $(3))
	@echo "layout $(notdir $(basename $(3)))"
	@start=$$(date +%s); \
	$(1) $(LAYOUT_RUN) $(2) > $(3) 2>&1 || { grep -h "^ERROR\|^Error" $(3); tail -5 $(3); exit 1; }; \
	echo "  $$(( $$(date +%s) - start )) s" | tee -a $(3)
endef

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

$(SLICE_LAYOUT)/2_1_floorplan.odb: $(SYNTH_NETLIST_dpi_slice) \
  $(call source_stamps,$(SLICE_SDC_FILES) flow/dpi_slice/floorplan.tcl $(SLICE_SETTINGS) $(FLOW_COMMON))
	$(call run_stage,$(SLICE_ENV),flow/dpi_slice/floorplan.tcl,$(SLICE_LAYOUT)/2_1_floorplan.log)

$(SLICE_LAYOUT)/2_2_pdn.odb: $(SLICE_LAYOUT)/2_1_floorplan.odb $(call source_stamps,flow/dpi_slice/pdn.tcl)
	$(call run_stage,$(SLICE_ENV),flow/dpi_slice/pdn.tcl,$(SLICE_LAYOUT)/2_2_pdn.log)

$(SLICE_LAYOUT)/3_1_scan_swap.odb: $(SLICE_LAYOUT)/2_2_pdn.odb $(call source_stamps,flow/scan_swap.tcl)
	$(call run_stage,$(SLICE_ENV),flow/scan_swap.tcl,$(SLICE_LAYOUT)/3_1_scan_swap.log)

$(SLICE_LAYOUT)/3_2_gpl.odb: $(SLICE_LAYOUT)/3_1_scan_swap.odb $(call source_stamps,flow/global_place.tcl)
	$(call run_stage,$(SLICE_ENV),flow/global_place.tcl,$(SLICE_LAYOUT)/3_2_gpl.log)

$(SLICE_LAYOUT)/3_3_scan.odb: $(SLICE_LAYOUT)/3_2_gpl.odb $(call source_stamps,flow/scan_stitch.tcl flow/scan_common.tcl)
	$(call run_stage,$(SLICE_ENV),flow/scan_stitch.tcl,$(SLICE_LAYOUT)/3_3_scan.log)

$(SLICE_LAYOUT)/3_4_place.odb: $(SLICE_LAYOUT)/3_3_scan.odb $(call source_stamps,flow/place_repair.tcl flow/spares.tcl)
	$(call run_stage,$(SLICE_ENV),flow/place_repair.tcl,$(SLICE_LAYOUT)/3_4_place.log)

$(SLICE_PLACED_DEF) $(SLICE_PLACED_NETLIST): $(SLICE_LAYOUT)/3_4_place.odb ;

# Each corner's view is written in a session of its own, one after the
# other, so that parallel make runs no more sessions at once.
SLICE_VIEW_INPUTS  = $(SLICE_LAYOUT)/3_4_place.odb $(call source_stamps,$(SLICE_VIEWS_SDC) flow/slice_views.tcl)

$(SLICE_VIEWS)/dpi_slice_ss.lib: $(SLICE_VIEW_INPUTS)
	$(call run_stage,$(SLICE_ENV) LAYOUT_CORNER=SS,flow/slice_views.tcl,$(SLICE_VIEWS)/views_ss.log)

$(SLICE_VIEWS)/dpi_slice_ff.lib: $(SLICE_VIEW_INPUTS) | $(SLICE_VIEWS)/dpi_slice_ss.lib
	$(call run_stage,$(SLICE_ENV) LAYOUT_CORNER=FF,flow/slice_views.tcl,$(SLICE_VIEWS)/views_ff.log)

$(SLICE_VIEWS)/dpi_slice_tt.lib: $(SLICE_VIEW_INPUTS) | $(SLICE_VIEWS)/dpi_slice_ff.lib
	$(call run_stage,$(SLICE_ENV) LAYOUT_CORNER=TT,flow/slice_views.tcl,$(SLICE_VIEWS)/views_tt.log)

$(SLICE_VIEWS)/dpi_slice.lef: $(SLICE_VIEWS)/dpi_slice_ss.lib ;

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

$(TOP_LAYOUT)/2_1_floorplan.odb: $(SYNTH_NETLIST_dpi_top) $(SLICE_VIEW_FILES) \
  $(call source_stamps,$(TOP_SDC_FILES) flow/dpi_top/floorplan.tcl $(TOP_SETTINGS) $(FLOW_COMMON) flow/top_pins.txt)
	$(call run_stage,$(TOP_ENV),flow/dpi_top/floorplan.tcl,$(TOP_LAYOUT)/2_1_floorplan.log)

$(TOP_LAYOUT)/2_2_pdn.odb: $(TOP_LAYOUT)/2_1_floorplan.odb $(call source_stamps,flow/dpi_top/pdn.tcl)
	$(call run_stage,$(TOP_ENV),flow/dpi_top/pdn.tcl,$(TOP_LAYOUT)/2_2_pdn.log)

$(TOP_LAYOUT)/3_1_scan_swap.odb: $(TOP_LAYOUT)/2_2_pdn.odb $(call source_stamps,flow/scan_swap.tcl)
	$(call run_stage,$(TOP_ENV),flow/scan_swap.tcl,$(TOP_LAYOUT)/3_1_scan_swap.log)

$(TOP_LAYOUT)/3_2_gpl.odb: $(TOP_LAYOUT)/3_1_scan_swap.odb $(call source_stamps,flow/global_place.tcl)
	$(call run_stage,$(TOP_ENV),flow/global_place.tcl,$(TOP_LAYOUT)/3_2_gpl.log)

$(TOP_LAYOUT)/3_3_scan.odb: $(TOP_LAYOUT)/3_2_gpl.odb $(call source_stamps,flow/scan_stitch.tcl flow/scan_common.tcl)
	$(call run_stage,$(TOP_ENV),flow/scan_stitch.tcl,$(TOP_LAYOUT)/3_3_scan.log)

$(TOP_LAYOUT)/3_4_place.odb: $(TOP_LAYOUT)/3_3_scan.odb $(call source_stamps,flow/place_repair.tcl flow/spares.tcl)
	$(call run_stage,$(TOP_ENV),flow/place_repair.tcl,$(TOP_LAYOUT)/3_4_place.log)

$(TOP_PLACED_DEF): $(TOP_LAYOUT)/3_4_place.odb ;

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

$(SLICE_LAYOUT)/dpi_slice.png: $(SLICE_PLACED_DEF) $(call source_stamps,flow/picture.tcl)
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_MACROS="fakeram_256x128" \
	  $(PICTURE_RUN) flow/picture.tcl > $(SLICE_LAYOUT)/picture.log 2>&1 || { tail -5 $(SLICE_LAYOUT)/picture.log; exit 1; }
	@echo "picture $@"

$(TOP_LAYOUT)/dpi_top.png: $(TOP_PLACED_DEF) $(SLICE_VIEWS)/dpi_slice.lef $(call source_stamps,flow/picture.tcl)
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_MACROS="fakeram_256x64 fakeram7_256x32" \
	  PICTURE_BLOCKS=$(SLICE_VIEWS)/dpi_slice.lef \
	  $(PICTURE_RUN) flow/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 || { tail -5 $(TOP_LAYOUT)/picture.log; exit 1; }
	@echo "picture $@"

# The spare clusters in red and, at the top, the revision bits' tie cells
# in yellow, over the placed cells
SPARE_PICTURE = $(PYTHON) scripts/spare_picture.py $(addprefix --lef ,$(1)) --def $(2) --out $(3:.png=.svg) \
  > $(3:.png=.log) 2>&1 && convert $(3:.png=.svg) -resize 900x $(3) || { tail -3 $(3:.png=.log); exit 1; }

$(SLICE_LAYOUT)/dpi_slice_spares.png: $(SLICE_PLACED_DEF) $(call source_stamps,scripts/spare_picture.py scripts/def_cells.py)
	@$(call SPARE_PICTURE,$(GDS_LEFS),$<,$@)
	@echo "picture $@"

$(TOP_LAYOUT)/dpi_top_spares.png: $(TOP_PLACED_DEF) $(SLICE_VIEWS)/dpi_slice.lef \
  $(call source_stamps,scripts/spare_picture.py scripts/def_cells.py)
	@$(call SPARE_PICTURE,$(TOP_GDS_LEFS),$<,$@)
	@echo "picture $@"

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: layout-slice layout-top slice-views layout-pictures
layout-slice: $(SLICE_PLACED_DEF) $(SLICE_PLACED_NETLIST)
slice-views: $(SLICE_VIEW_FILES)
layout-top: $(TOP_PLACED_DEF)
layout-pictures: $(SLICE_LAYOUT)/dpi_slice.png $(TOP_LAYOUT)/dpi_top.png \
                 $(SLICE_LAYOUT)/dpi_slice_spares.png $(TOP_LAYOUT)/dpi_top_spares.png

help::
	@echo "layout-slice     dpi_slice floorplan, grid, scan and placement"
	@echo "slice-views      abstract and per-corner timing views of the placed slice"
	@echo "layout-top       dpi_top floorplan, grid, scan and placement on the slice views"
	@echo "layout-pictures  pictures of both placed levels, also with their spare cells marked"
	@echo "selftest-layout  bad inputs that the slice flow must refuse"
	@echo "selftest-floorplan  bad inputs that the floorplan check must refuse"

# ----------------------------------------------------------------------
# Floorplan and scan target check
# ----------------------------------------------------------------------

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan \
  --slice-def $(SLICE_PLACED_DEF) --top-def $(TOP_PLACED_DEF) \
  --slice-lef $(SLICE_VIEWS)/dpi_slice.lef --platform $(PLATFORM_DIR) --flow flow

check-floorplan: $(TOP_PLACED_DEF)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

# Arguments: case, settings that differ from the slice run, stage
# scripts, message that the failure must print.
define expect_failure
	@rm -rf $(SLICE_CASES)/$(1)
	@mkdir -p $(SLICE_CASES)/$(1)
	@if $(SLICE_ENV) LAYOUT_DIR=$(SLICE_CASES)/$(1) $(2) \
	  sh -c '$(foreach stage,$(3),$(LAYOUT_RUN) $(stage) &&) true' > $(SLICE_CASES)/$(1)/run.log 2>&1; then \
	  echo "FAIL  $(1): the flow took the bad input"; exit 1; \
	fi
	@grep -q "$(4)" $(SLICE_CASES)/$(1)/run.log || \
	  { echo "FAIL  $(1): the flow stopped for another reason"; tail -5 $(SLICE_CASES)/$(1)/run.log; exit 1; }
	@echo "pass  $(1): $$(grep -h -m1 'ERROR' $(SLICE_CASES)/$(1)/run.log)"
endef

.PHONY: selftest-layout
selftest-layout: $(SYNTH_NETLIST_dpi_slice)
	$(call expect_failure,sdc_missing_port,LAYOUT_SDC=tests/cases/layout_sdc_missing_port.sdc,\
	  flow/dpi_slice/floorplan.tcl,warnings in)
	$(call expect_failure,sdc_unconstrained,LAYOUT_SDC=tests/cases/layout_sdc_unconstrained.sdc,\
	  flow/dpi_slice/floorplan.tcl,unconstrained endpoints after)
	$(call expect_failure,macro_overlap,LAYOUT_MACRO_PLACEMENT=tests/cases/layout_macro_overlap.tcl,\
	  flow/dpi_slice/floorplan.tcl,overlap)
	$(call expect_failure,macro_off_grid,LAYOUT_MACRO_PLACEMENT=tests/cases/layout_macro_off_grid.tcl,\
	  flow/dpi_slice/floorplan.tcl,off the site or track grid)
	$(call expect_failure,macro_outside,LAYOUT_MACRO_PLACEMENT=tests/cases/layout_macro_outside.tcl,\
	  flow/dpi_slice/floorplan.tcl,outside)
	$(call expect_failure,macro_rotated,LAYOUT_MACRO_PLACEMENT=tests/cases/layout_macro_rotated.tcl,\
	  flow/dpi_slice/floorplan.tcl,has orientation)
	$(call expect_failure,supply_open,LAYOUT_SETTINGS=tests/cases/layout_supply_open.tcl,\
	  flow/dpi_slice/floorplan.tcl flow/dpi_slice/pdn.tcl,is not connected)
	$(call expect_failure,core_small,LAYOUT_SETTINGS=tests/cases/layout_core_small.tcl,\
	  flow/dpi_slice/floorplan.tcl,does not hold the macro columns)
	$(call expect_failure,core_off_grid,LAYOUT_SETTINGS=tests/cases/layout_core_off_grid.tcl,\
	  flow/dpi_slice/floorplan.tcl,off the site and row grid)

# Each bad input must stop the check with the fault that it carries.
FLOORPLAN_CASES := $(SLICE_CASES)/floorplan

.PHONY: selftest-floorplan
selftest-floorplan: $(SLICE_PLACED_DEF) $(TOP_PLACED_DEF)
	@mkdir -p $(FLOORPLAN_CASES)
	@sed -f tests/cases/floorplan_bad_slice.sed $(SLICE_PLACED_DEF) > $(FLOORPLAN_CASES)/slice.def
	@sed -f tests/cases/floorplan_bad_top.sed $(TOP_PLACED_DEF) > $(FLOORPLAN_CASES)/top.def
	@! $(FLOORPLAN_CHECK) --slice-def $(FLOORPLAN_CASES)/slice.def > $(FLOORPLAN_CASES)/slice.log 2>&1
	@grep -q "has orientation R180" $(FLOORPLAN_CASES)/slice.log
	@grep -q "lacks a keep-out" $(FLOORPLAN_CASES)/slice.log
	@grep -q "slice: SLVT share" $(FLOORPLAN_CASES)/slice.log
	@echo "pass  floorplan_bad_slice: $$(grep -c '^FAIL' $(FLOORPLAN_CASES)/slice.log) faults"
	@! $(FLOORPLAN_CHECK) --top-def $(FLOORPLAN_CASES)/top.def > $(FLOORPLAN_CASES)/top.log 2>&1
	@grep -q "u_slice3 has orientation R0" $(FLOORPLAN_CASES)/top.log
	@grep -q "status_sync.first_stage.*not by its second stage" $(FLOORPLAN_CASES)/top.log
	@echo "pass  floorplan_bad_top: $$(grep -c '^FAIL' $(FLOORPLAN_CASES)/top.log) faults"
	@! $(FLOORPLAN_CHECK) --slice-settings tests/cases/floorplan_bad_settings.tcl > $(FLOORPLAN_CASES)/settings.log 2>&1
	@grep -q "signal_layers reach M7" $(FLOORPLAN_CASES)/settings.log
	@echo "pass  floorplan_bad_settings: $$(grep -c '^FAIL' $(FLOORPLAN_CASES)/settings.log) faults"
