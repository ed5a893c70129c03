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

$(SLICE_ROUTED_VIEWS): $(SLICE_LAYOUT)/6_final.odb $(SLICE_LAYOUT)/6_final.spef $(SLICE_VIEWS_SDC) \
                       flow/slice_views_routed.tcl | $(SLICE_VIEW_FILES)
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

$(TOP_LAYOUT)/4_2_cts_repair.odb: $(TOP_LAYOUT)/3_4_place.odb flow/dpi_top/clock_tree.tcl \
                                  $(ROUTE_SETTINGS) $(ROUTE_HOOKS) $(TOP_MODES)
	$(call run_stage,$(TOP_ROUTE_ENV),flow/dpi_top/clock_tree.tcl,$(TOP_LAYOUT)/4_cts.log)

$(TOP_LAYOUT)/4_1_cts.odb: $(TOP_LAYOUT)/4_2_cts_repair.odb ;

$(TOP_LAYOUT)/5_2_route.odb: $(TOP_LAYOUT)/4_2_cts_repair.odb flow/route.tcl
	$(call run_stage,$(TOP_ROUTE_ENV),flow/route.tcl,$(TOP_LAYOUT)/5_route.log)

$(TOP_LAYOUT)/5_1_grt.odb: $(TOP_LAYOUT)/5_2_route.odb ;

$(TOP_LAYOUT)/5_3_eco.odb: $(TOP_LAYOUT)/5_2_route.odb flow/eco.tcl $(TOP_ECO_PARASITICS)
	$(call run_stage,$(TOP_ECO_ENV),flow/eco.tcl,$(TOP_LAYOUT)/5_3_eco.log)

$(TOP_LAYOUT)/6_final.odb: $(TOP_LAYOUT)/5_3_eco.odb flow/finish.tcl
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

$(TOP_LAYOUT)/6_final_top.gds: $(TOP_FINAL_DEF) scripts/def_to_gds.py
	@echo "gds $@"
	@$(PYTHON) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)|dpi_slice' \
	  --out $@ > $(TOP_LAYOUT)/6_final_gds.log 2>&1 || { tail -5 $(TOP_LAYOUT)/6_final_gds.log; exit 1; }

$(TOP_FINAL_GDS): $(TOP_LAYOUT)/6_final_top.gds $(SLICE_FINAL_GDS) scripts/merge_gds.py
	@echo "gds $@"
	@$(PYTHON) scripts/merge_gds.py --top $< --block dpi_slice=$(SLICE_FINAL_GDS) \
	  --out $@ >> $(TOP_LAYOUT)/6_final_gds.log 2>&1 || { tail -5 $(TOP_LAYOUT)/6_final_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Bump sources for the IR drop check
# ----------------------------------------------------------------------

$(TOP_POWER_SOURCES): $(TOP_FINAL_DEF) scripts/bump_sources.py
	@echo "bump sources $@"
	@$(PYTHON) scripts/bump_sources.py --def $< --out $@

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The top's abstract and one timing view per corner, each corner in a
# session of its own, from constraints without drivers, derates or case
# analysis on the test ports.
TOP_VIEWS_DIR   := $(BUILD)/dpi_top/views
TOP_VIEWS_SDC   := constraints/dpi_top/views/views.sdc
TOP_VIEWS_FILES := $(TOP_VIEWS_DIR)/dpi_top.lef \
                   $(foreach corner,ss ff tt,$(TOP_VIEWS_DIR)/dpi_top_$(corner).lib)
TOP_VIEWS_ENV    = $(TOP_ENV) TOP_VIEWS_DIR=$(TOP_VIEWS_DIR) TOP_VIEWS_SDC=$(TOP_VIEWS_SDC)

$(TOP_VIEWS_DIR)/views.done: $(TOP_LAYOUT)/6_final.odb $(TOP_LAYOUT)/6_final.spef $(TOP_VIEWS_SDC) \
                             constraints/dpi_top/functional.sdc flow/top_views.tcl
	$(call run_stage,$(TOP_VIEWS_ENV) LAYOUT_CORNER=SS,flow/top_views.tcl,$(TOP_VIEWS_DIR)/views_ss.log)
	$(call run_stage,$(TOP_VIEWS_ENV) LAYOUT_CORNER=FF,flow/top_views.tcl,$(TOP_VIEWS_DIR)/views_ff.log)
	$(call run_stage,$(TOP_VIEWS_ENV) LAYOUT_CORNER=TT,flow/top_views.tcl,$(TOP_VIEWS_DIR)/views_tt.log)
	@touch $@

$(TOP_VIEWS_FILES): $(TOP_VIEWS_DIR)/views.done ;

# Everything that chip integration takes, in one folder with the SHA-256
# of each file. One set of extraction rules serves every corner.
HANDOFF_DIR := $(BUILD)/handoff

HANDOFF_FILES = $(TOP_FINAL_GDS):dpi_top.gds \
                $(TOP_VIEWS_DIR)/dpi_top.lef:dpi_top.lef \
                $(foreach corner,ss ff tt,$(TOP_VIEWS_DIR)/dpi_top_$(corner).lib:dpi_top_$(corner).lib) \
                $(TOP_LAYOUT)/6_final.v:dpi_top.v \
                $(SLICE_LAYOUT)/6_final.v:dpi_slice.v \
                $(TOP_LAYOUT)/6_final.spef:dpi_top.spef \
                $(SLICE_LAYOUT)/6_final.spef:dpi_slice.spef \
                $(foreach mode,func mbist shift capture,constraints/dpi_top/$(mode).sdc:sdc/$(mode).sdc) \
                constraints/dpi_top/environment.sdc:sdc/environment.sdc \
                constraints/dpi_top/functional.sdc:sdc/functional.sdc \
                constraints/dpi_top/test.sdc:sdc/test.sdc \
                flow/top_pins.txt:dpi_top_pins.txt

.PHONY: top-views handoff
top-views: $(TOP_VIEWS_FILES)

handoff: $(TOP_VIEWS_FILES) $(TOP_FINAL_GDS) $(TOP_LAYOUT)/6_final.v $(SLICE_LAYOUT)/6_final.v
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/sdc
	@$(foreach entry,$(HANDOFF_FILES),cp $(word 1,$(subst :, ,$(entry))) $(HANDOFF_DIR)/$(word 2,$(subst :, ,$(entry))) &&) true
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off in $(HANDOFF_DIR): $$(find $(HANDOFF_DIR) -type f | wc -l) files"

# ----------------------------------------------------------------------
# Pictures of the routed levels
# ----------------------------------------------------------------------

$(SLICE_LAYOUT)/dpi_slice_routed.png: $(SLICE_LAYOUT)/6_final.def flow/picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_MACROS="fakeram_256x128" \
	  $(PICTURE_RUN) flow/picture.tcl > $(SLICE_LAYOUT)/picture_routed.log 2>&1 \
	  || { tail -5 $(SLICE_LAYOUT)/picture_routed.log; exit 1; }
	@echo "picture $@"

$(TOP_LAYOUT)/dpi_top_routed.png: $(TOP_FINAL_DEF) $(SLICE_VIEWS)/dpi_slice.lef flow/picture.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_MACROS="fakeram_256x64 fakeram7_256x32" \
	  PICTURE_BLOCKS=$(SLICE_VIEWS)/dpi_slice.lef \
	  $(PICTURE_RUN) flow/picture.tcl > $(TOP_LAYOUT)/picture_routed.log 2>&1 \
	  || { tail -5 $(TOP_LAYOUT)/picture_routed.log; exit 1; }
	@echo "picture $@"

.PHONY: route-pictures
route-pictures: $(SLICE_LAYOUT)/dpi_slice_routed.png $(TOP_LAYOUT)/dpi_top_routed.png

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
	@echo "top-views        abstract and per-corner timing views of the routed top"
	@echo "handoff          GDS, views, netlists, parasitics and constraints for chip integration"
