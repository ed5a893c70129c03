# ----------------------------------------------------------------------
# route.mk
# Clock tree, routing, ECO and GDS stages of the slice
# ----------------------------------------------------------------------

# Include this after flow/layout.mk, whose environment, stage macro and
# placed database the rules below take over.

ROUTE_SETTINGS := flow/route_settings.tcl
ROUTE_HOOKS    ?= tools/route_hooks.tcl
SCAN_REORDER   := flow/scan_reorder.tcl flow/scan_common.tcl
SLICE_MODES    := $(wildcard constraints/dpi_slice/*.sdc)

# Sign-off's SPEF files of an earlier run, one for each corner (SS, FF),
# for the ECO stage to repair on; empty for its own extraction.
ECO_PARASITICS ?=

SLICE_ROUTE_ENV = $(SLICE_ENV) LAYOUT_HOOKS=$(ROUTE_HOOKS)
SLICE_ECO_ENV   = $(SLICE_ROUTE_ENV) ECO_PARASITICS="$(ECO_PARASITICS)"

SLICE_FINAL_DEF := $(SLICE_LAYOUT)/6_final.def
SLICE_FINAL_GDS := $(SLICE_LAYOUT)/6_final.gds

# ----------------------------------------------------------------------
# Slice stages
# ----------------------------------------------------------------------

$(SLICE_LAYOUT)/4_2_cts_repair.odb: $(SLICE_LAYOUT)/3_4_place.odb \
  $(call source_stamps,flow/clock_tree.tcl $(SCAN_REORDER) $(ROUTE_SETTINGS) $(ROUTE_HOOKS) $(SLICE_MODES))
	$(call run_stage,$(SLICE_ROUTE_ENV),flow/clock_tree.tcl,$(SLICE_LAYOUT)/4_cts.log)

$(SLICE_LAYOUT)/4_1_cts.odb: $(SLICE_LAYOUT)/4_2_cts_repair.odb ;

$(SLICE_LAYOUT)/5_2_route.odb: $(SLICE_LAYOUT)/4_2_cts_repair.odb $(call source_stamps,flow/route.tcl)
	$(call run_stage,$(SLICE_ROUTE_ENV),flow/route.tcl,$(SLICE_LAYOUT)/5_route.log)

$(SLICE_LAYOUT)/5_1_grt.odb: $(SLICE_LAYOUT)/5_2_route.odb ;

$(SLICE_LAYOUT)/5_3_eco.odb: $(SLICE_LAYOUT)/5_2_route.odb $(call source_stamps,flow/eco.tcl) $(ECO_PARASITICS)
	$(call run_stage,$(SLICE_ECO_ENV),flow/eco.tcl,$(SLICE_LAYOUT)/5_3_eco.log)

$(SLICE_LAYOUT)/6_final.odb: $(SLICE_LAYOUT)/5_3_eco.odb $(call source_stamps,flow/finish.tcl)
	$(call run_stage,$(SLICE_ROUTE_ENV),flow/finish.tcl,$(SLICE_LAYOUT)/6_final.log)

$(SLICE_FINAL_DEF) $(SLICE_LAYOUT)/6_final.v $(SLICE_LAYOUT)/6_final.spef: $(SLICE_LAYOUT)/6_final.odb ;

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# Cell layouts of every flavour are merged, because taps and fill come
# in flavours other than the base one. The SRAM models ship no layout
# and stay empty cells.
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
             $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
GDS_CELLS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_EMPTY := fakeram.*

$(SLICE_FINAL_GDS): $(SLICE_FINAL_DEF) $(call source_stamps,scripts/def_to_gds.py)
	@echo "gds $@"
	@$(PYTHON) scripts/def_to_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' \
	  --out $@ > $(SLICE_LAYOUT)/6_final_gds.log 2>&1 || { tail -5 $(SLICE_LAYOUT)/6_final_gds.log; exit 1; }

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: route-slice eco-slice
route-slice: $(SLICE_FINAL_DEF) $(SLICE_FINAL_GDS)
eco-slice: $(SLICE_LAYOUT)/5_3_eco.odb

help::
	@echo "route-slice      dpi_slice clock tree, routing, ECO, fill, DEF and GDS"
	@echo "eco-slice        ECO stage on the routed slice (ECO_PARASITICS=SS.spef FF.spef)"
