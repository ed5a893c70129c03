# ----------------------------------------------------------------------
# masks.mk
# Mask layers and picture of the metal-only patch
# ----------------------------------------------------------------------

# Include this after flow/route_top.mk and eco/eco.mk, whose routed top,
# GDS inputs, patch table and patched top the rules below take over.
# Neither rule names the release's own GDS or DEF as a prerequisite, so
# that make never rebuilds any part of the frozen layout behind them.

ECO_OLD_GDS        ?= $(TOP_FINAL_GDS)
ECO_NEW_GDS        ?= $(BUILD)/dpi_top_eco/layout/7_patch.gds
ECO_OLD_DEF        ?= $(TOP_FINAL_DEF)
ECO_NEW_DEF        ?= $(BUILD)/dpi_top_eco/layout/7_patch.def
ECO_MASKS_REPORT   := $(BUILD)/dpi_top_eco/reports/mask_layers.txt
ECO_MASKS_SELFTEST := $(BUILD)/checks/eco_masks
ECO_MASKS_CASES    := tests/cases/eco_masks
ECO_PICTURE        := $(BUILD)/dpi_top_eco/dpi_top_eco.png
ECO_PICTURE_LEFS   ?= $(TOP_GDS_LEFS)

MASK_LAYER_DIFF = $(PYTHON) scripts/gds_layer_diff.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --block dpi_slice \
  --threads $(THREADS) --old $(ECO_OLD_GDS)

# ----------------------------------------------------------------------
# Mask layers
# ----------------------------------------------------------------------

# Every layer of the two merged GDS files, flattened, with the metal and
# via layers that the patch may change and no base layer changed.
.PHONY: eco-masks selftest-eco-masks
eco-masks: $(ECO_NEW_GDS)
	@mkdir -p $(dir $(ECO_MASKS_REPORT))
	@$(MASK_LAYER_DIFF) --new $(ECO_NEW_GDS) | tee $(ECO_MASKS_REPORT)

# Arguments: case, message. The case's script turns the patched GDS into
# a bad one, which the check must refuse with a fault that matches the
# message and that the comparison of the patched GDS itself lacks.
define eco_masks_case
	@$(PYTHON) $(ECO_MASKS_CASES)/$(1).py $(ECO_NEW_GDS) $(ECO_MASKS_SELFTEST)/$(1).gds
	$(call eco_masks_refuses,$(1),$(2),--new $(ECO_MASKS_SELFTEST)/$(1).gds)
	@rm -f $(ECO_MASKS_SELFTEST)/$(1).gds
endef

# Arguments: case, message, the check's arguments
define eco_masks_refuses
	@if $(MASK_LAYER_DIFF) $(3) > $(ECO_MASKS_SELFTEST)/$(1).log 2>&1; then \
	  echo "FAIL  selftest-eco-masks $(1): the check took the bad input"; exit 1; \
	fi
	@fault=$$(grep -h -m1 "^FAIL .*$(2)" $(ECO_MASKS_SELFTEST)/$(1).log) || \
	  { tail -3 $(ECO_MASKS_SELFTEST)/$(1).log; echo "FAIL  selftest-eco-masks $(1): refused for another reason"; exit 1; }; \
	! grep -qxF "$$fault" $(ECO_MASKS_SELFTEST)/patched.log || \
	  { echo "FAIL  selftest-eco-masks $(1): the patched GDS has that fault already"; exit 1; }; \
	echo "pass  selftest-eco-masks $(1): $$fault"
endef

selftest-eco-masks: $(ECO_NEW_GDS)
	@rm -rf $(ECO_MASKS_SELFTEST)
	@mkdir -p $(ECO_MASKS_SELFTEST)
	@$(MASK_LAYER_DIFF) --new $(ECO_NEW_GDS) > $(ECO_MASKS_SELFTEST)/patched.log 2>&1 || true
	$(call eco_masks_case,base_shape,base layer 11/0 (Active drawing) differs)
	$(call eco_masks_case,cell_moved,INVx2_ASAP7_75t_L is placed at .* only in the new top)
	$(call eco_masks_case,slice_metal,block dpi_slice is drawn differently)
	$(call eco_masks_case,top_renamed,top cell dpi_top in the old$(comma) dpi_top_eco in the new)
	@head -c 1000000 $(ECO_NEW_GDS) > $(ECO_MASKS_SELFTEST)/truncated.gds
	$(call eco_masks_refuses,truncated,cannot read,--new $(ECO_MASKS_SELFTEST)/truncated.gds)
	@rm -f $(ECO_MASKS_SELFTEST)/truncated.gds
	$(call eco_masks_refuses,missing,no file,--new $(ECO_MASKS_SELFTEST)/absent.gds)

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

# The spare cells and revision ties of the patch, the nets whose wiring
# differs from the release's DEF and the event counters, on the whole
# die and in a close view. The converter's threads are held to the
# machine share of one job.
$(ECO_PICTURE): $(ECO_NEW_DEF) $(ECO_PATCH) \
  $(call source_stamps,scripts/eco_picture.py scripts/spare_picture.py scripts/def_cells.py)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/eco_picture.py $(addprefix --lef ,$(ECO_PICTURE_LEFS)) --def $(ECO_NEW_DEF) \
	  --base-def $(ECO_OLD_DEF) --patch $(ECO_PATCH) --out $(@:.png=.svg) > $(@:.png=.log) 2>&1 \
	  && convert -limit thread $(THREADS) $(@:.png=.svg) -resize 1600x $@ || { tail -3 $(@:.png=.log); exit 1; }
	@cat $(@:.png=.log)

.PHONY: eco-picture eco-doc-picture
eco-picture: $(ECO_PICTURE)

# The documents' copy of the picture, from BUILD
eco-doc-picture: $(ECO_PICTURE)
	convert $(ECO_PICTURE) -resize 1100x doc/images/dpi_top_eco_patch.png

help::
	@echo "eco-masks        layers of the patched GDS against the release's (ECO_OLD_GDS, ECO_NEW_GDS)"
	@echo "selftest-eco-masks  base-layer, placement, slice, top name and file faults that must be refused"
	@echo "eco-picture      patched top with its spare cells, rerouted nets and the counters"
	@echo "eco-doc-picture  the documents' copy of that picture, from BUILD"
