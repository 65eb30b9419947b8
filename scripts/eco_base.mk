# Base and mask list of the metal-only ECO

# Release manifest that holds the final DEF of each level
ECO_MANIFEST ?= $(if $(filter d4,$(CONFIG)),runs/views_manifest_d4.tsv,runs/views_manifest.tsv)

# Check each rebuilt final DEF against the release's. The ECO stages depend on
# the stamps, so that none starts from another layout.
ECO_BASE_STAMPS := $(TOWER)/11_finish.base_ok $(TOP_BUILD)/11_finish.base_ok

.PHONY: eco-base-check eco-masks
eco-base-check: $(ECO_BASE_STAMPS)

$(ECO_BASE_STAMPS): %/11_finish.base_ok: %/11_finish.def $(ECO_MANIFEST) scripts/eco_base.py
	python3 scripts/eco_base.py --manifest $(ECO_MANIFEST) --level $(notdir $*) --stamp $@ $<

# Mask list of each level: every layer of the ECO's GDS against the base's.
# ECO_MASKS_STAGE=11_finish compares the base with itself.
ECO_MASKS_DIR ?= $(BUILD)/eco_masks
ECO_MASKS_STAGE ?= 12_metal_eco
ECO_MASKS_LAYERS ?= $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp
ECO_MASKS_THREADS ?= 4
ECO_MASKS_TILE ?= 100
ECO_MASKS_TIME_LIMIT ?= 1800
ECO_MASKS := $(ECO_MASKS_DIR)/$(TOWER_NAME).txt $(ECO_MASKS_DIR)/$(TOP_NAME).txt

eco-masks: $(ECO_MASKS)

# Compare one level: $(call ECO_MASKS_RUN,base GDS,ECO GDS)
define ECO_MASKS_RUN
	@mkdir -p $(ECO_MASKS_DIR)
	timeout $(ECO_MASKS_TIME_LIMIT) $(KLAYOUT) -zz -rd level=$(basename $(notdir $@)) -rd base=$(1) -rd eco=$(2) \
	  -rd layers=$(ECO_MASKS_LAYERS) -rd output=$@ -rd threads=$(ECO_MASKS_THREADS) -rd tile=$(ECO_MASKS_TILE) \
	  -r scripts/eco_masks.py 2>&1 | tee $(basename $@).log
endef

$(ECO_MASKS_DIR)/$(TOWER_NAME).txt: $(TOWER)/$(ECO_MASKS_STAGE).gds $(TOWER)/11_finish.gds scripts/eco_masks.py
	$(call ECO_MASKS_RUN,$(TOWER)/11_finish.gds,$(TOWER)/$(ECO_MASKS_STAGE).gds)

$(ECO_MASKS_DIR)/$(TOP_NAME).txt: $(TOP_BUILD)/$(ECO_MASKS_STAGE).gds $(TOP_BUILD)/11_finish.gds scripts/eco_masks.py
	$(call ECO_MASKS_RUN,$(TOP_BUILD)/11_finish.gds,$(TOP_BUILD)/$(ECO_MASKS_STAGE).gds)
