# Base and mask lists of the second metal-only ECO

# Release 1.4's manifest, whose DEF rows hold each level's ECO layout
ECO2_BASE_MANIFEST ?= $(if $(filter d4,$(CONFIG)),runs/views_manifest_d4.tsv,runs/views_manifest.tsv)

# Check each rebuilt release 1.4 DEF against the release's. The stage
# 13_metal_eco2 of each level must depend on its stamp, so that the second
# ECO never starts from another layout.
ECO2_BASE_STAMPS := $(TOWER)/12_metal_eco.base_ok $(TOP_BUILD)/12_metal_eco.base_ok

.PHONY: eco2-base-check eco2-base-tower eco2-masks
eco2-base-check: $(ECO2_BASE_STAMPS)
eco2-base-tower: $(TOWER)/12_metal_eco.base_ok

$(ECO2_BASE_STAMPS): %/12_metal_eco.base_ok: %/12_metal_eco.def $(ECO2_BASE_MANIFEST) scripts/eco_base.py
	python3 scripts/eco_base.py --manifest $(ECO2_BASE_MANIFEST) --level $(notdir $*) \
	  --row $(notdir $*)/$(notdir $*).def --stamp $@ $<

# Mask list of each level: every layer of the second ECO's GDS against
# release 1.4's and against release 1.3's, in one run that reads the ECO once
ECO2_MASKS_DIR ?= $(BUILD)/eco2_masks
ECO2_MASKS_STAGE ?= 13_metal_eco2
ECO2_MASKS_BASES ?= 12_metal_eco 11_finish
ECO2_MASKS_TOWER_GDS ?= $(TOWER)/$(ECO2_MASKS_STAGE).gds
ECO2_MASKS_TOP_GDS ?= $(TOP_BUILD)/$(ECO2_MASKS_STAGE).gds
ECO2_MASKS_LAYERS ?= $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp
ECO2_MASKS_THREADS ?= 4
ECO2_MASKS_TILE ?= 100
ECO2_MASKS_TIME_LIMIT ?= 3600
ECO2_MASKS := $(ECO2_MASKS_DIR)/$(TOWER_NAME).txt $(ECO2_MASKS_DIR)/$(TOP_NAME).txt

eco2-masks: $(ECO2_MASKS)

# Compare one level: $(call ECO2_MASKS_RUN,level folder,ECO GDS)
define ECO2_MASKS_RUN
	@mkdir -p $(ECO2_MASKS_DIR)
	timeout $(ECO2_MASKS_TIME_LIMIT) $(KLAYOUT) -zz -rd level=$(basename $(notdir $@)) \
	  -rd base="$(foreach stage,$(ECO2_MASKS_BASES),$(1)/$(stage).gds)" -rd eco=$(2) \
	  -rd layers=$(ECO2_MASKS_LAYERS) -rd output=$@ -rd threads=$(ECO2_MASKS_THREADS) -rd tile=$(ECO2_MASKS_TILE) \
	  -r scripts/eco_masks.py 2>&1 | tee $(basename $@).log
endef

$(ECO2_MASKS_DIR)/$(TOWER_NAME).txt: $(ECO2_MASKS_TOWER_GDS) $(foreach stage,$(ECO2_MASKS_BASES),$(TOWER)/$(stage).gds) \
                                     scripts/eco_masks.py
	$(call ECO2_MASKS_RUN,$(TOWER),$(ECO2_MASKS_TOWER_GDS))

$(ECO2_MASKS_DIR)/$(TOP_NAME).txt: $(ECO2_MASKS_TOP_GDS) $(foreach stage,$(ECO2_MASKS_BASES),$(TOP_BUILD)/$(stage).gds) \
                                   scripts/eco_masks.py
	$(call ECO2_MASKS_RUN,$(TOP_BUILD),$(ECO2_MASKS_TOP_GDS))
