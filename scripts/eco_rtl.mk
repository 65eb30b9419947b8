# RTL of the metal-only ECO

ECO_DIR := $(BUILD)/eco
ECO_PATCH := eco/test_enable.patch
ECO_RTL_STAMP := $(ECO_DIR)/rtl.stamp
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_TOWER_DESIGN := $(ECO_DIR)/designs/$(TOWER_NAME).json
ECO_TOP_DESIGN := $(ECO_DIR)/designs/$(TOP_NAME).json

ECO_TOWER_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(TOWER_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(TOP_RTL))
ECO_SKY130_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SKY130_RTL))

.PHONY: eco-rtl eco-synth-tower eco-synth-top eco-synth-ref
eco-rtl: $(ECO_RTL_STAMP) $(ECO_TOWER_DESIGN) $(ECO_TOP_DESIGN)

# Patch a fresh copy of rtl/ and move it into place only once every hunk
# applied exactly. Folders are prerequisites too, so that an added or removed
# file also redoes the copy.
$(ECO_RTL_STAMP): $(ECO_PATCH) $(shell find rtl)
	@echo "== eco: $(ECO_PATCH) on a copy of rtl/"
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/patching $@
	mkdir -p $(ECO_DIR)/patching
	cp -R rtl $(ECO_DIR)/patching/rtl
	cd $(ECO_DIR)/patching && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH)) || \
	  { echo "eco: $(ECO_PATCH) does not apply exactly to rtl/; the copy and its rejects are in $(ECO_DIR)/patching"; exit 1; }
	@if grep -rnE '\.test_enable[[:space:]]*\([[:space:]]*scan_mode[[:space:]]*\)' $(ECO_DIR)/patching/rtl; then \
	  echo "eco: the clock gates above still take scan_mode as test enable"; exit 1; \
	fi
	mv $(ECO_DIR)/patching/rtl $(ECO_DIR)/rtl
	rmdir $(ECO_DIR)/patching
	@echo "eco: $(ECO_DIR)/rtl holds the patched RTL; no clock gate takes scan_mode"
	touch $@

# Design files on the patched copy
$(ECO_TOWER_DESIGN): $(TOWER_DESIGN) scripts/eco_design.py $(ECO_RTL_STAMP)
	python3 scripts/eco_design.py $< --rtl $(ECO_DIR)/rtl --out $@

$(ECO_TOP_DESIGN): $(TOP_DESIGN) scripts/eco_design.py $(ECO_RTL_STAMP)
	python3 scripts/eco_design.py $< --rtl $(ECO_DIR)/rtl --out $@

# Synthesis of the patched RTL, as for release 1.3. Synthesis takes its file
# list from release 1.3's design files, so the generated ones, which sign-off
# reads, need only exist.
eco-synth-tower: $(ECO_SYNTH_DIR)/$(TOWER_NAME).v
eco-synth-top: $(ECO_SYNTH_DIR)/$(TOP_NAME).v
eco-synth-ref: $(ECO_SYNTH_DIR)/$(TOP_NAME)_sky130.v

$(ECO_SYNTH_DIR)/$(TOWER_NAME).v: $(ECO_RTL_STAMP) $(TOWER_DESIGN) constraints/tpg_tower.sdc tools/synth.tcl \
                                  flow/common/ihp-sg13g2.tcl | $(ECO_TOWER_DESIGN)
	$(call SYNTHESIZE,$(TOWER_NAME),ihp-sg13g2,constraints/tpg_tower.sdc,$(ECO_TOWER_RTL),,,$@)

$(ECO_SYNTH_DIR)/$(TOP_NAME).v: $(ECO_RTL_STAMP) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl \
                                flow/common/ihp-sg13g2.tcl $(TOWER_VIEWS) | $(ECO_TOP_DESIGN)
	$(call SYNTHESIZE,$(TOP_NAME),ihp-sg13g2,constraints/hcal_tpg.sdc,$(ECO_TOP_RTL),$(TOWER_NAME),$(TOWER_VIEWS),$@)

$(ECO_SYNTH_DIR)/$(TOP_NAME)_sky130.v: $(ECO_RTL_STAMP) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl \
                                       flow/common/sky130hd.tcl | $(ECO_TOP_DESIGN)
	$(call SYNTHESIZE,$(TOP_NAME),sky130hd,constraints/hcal_tpg.sdc,$(ECO_SKY130_RTL),,,$@)
