# RTL of the second metal-only ECO

ECO2_DIR := $(BUILD)/eco2
ECO2_PATCHES := eco/test_enable.patch eco/sram_write_hold.patch
ECO2_RTL_STAMP := $(ECO2_DIR)/rtl.stamp
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_TOWER_DESIGN := $(ECO2_DIR)/designs/$(TOWER_NAME).json
ECO2_TOP_DESIGN := $(ECO2_DIR)/designs/$(TOP_NAME).json

ECO2_TOWER_RTL := $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(TOWER_RTL))
ECO2_TOP_RTL := $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(TOP_RTL))
ECO2_SKY130_RTL := $(patsubst rtl/%,$(ECO2_DIR)/rtl/%,$(SKY130_RTL))

# A macro write enable on the bare write: IHP's A_WEN, or sky130's web0 on
# the inverted write or tied to write
ECO2_UNGATED_WRITE := \.A_WEN[[:space:]]*\([[:space:]]*(write|write_enable)[[:space:]]*\)|\.web0[[:space:]]*\([[:space:]]*(~write|1'b0)[[:space:]]*\)

.PHONY: eco2-rtl eco2-synth-tower eco2-synth-top eco2-synth-ref
eco2-rtl: $(ECO2_RTL_STAMP) $(ECO2_TOWER_DESIGN) $(ECO2_TOP_DESIGN)

# Patch a fresh copy of rtl/ with both patches in order, and move it into
# place only once every hunk of each applied exactly
$(ECO2_RTL_STAMP): $(ECO2_PATCHES) $(shell find rtl)
	@echo "== eco2: $(ECO2_PATCHES) on a copy of rtl/"
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/patching $@
	mkdir -p $(ECO2_DIR)/patching
	cp -R rtl $(ECO2_DIR)/patching/rtl
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_DIR)/patching -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || \
	    { echo "eco2: $$patch does not apply exactly; the copy and its rejects are in $(ECO2_DIR)/patching"; exit 1; }; \
	done
	@if grep -rnE "$(ECO2_UNGATED_WRITE)" $(ECO2_DIR)/patching/rtl; then \
	  echo "eco2: the macro write enables above still take the write without scan_mode"; exit 1; \
	fi
	mv $(ECO2_DIR)/patching/rtl $(ECO2_DIR)/rtl
	rmdir $(ECO2_DIR)/patching
	@echo "eco2: $(ECO2_DIR)/rtl holds the twice-patched RTL; every macro write enable is gated"
	touch $@

# Design files on the patched copy
$(ECO2_TOWER_DESIGN): $(TOWER_DESIGN) scripts/eco_design.py $(ECO2_RTL_STAMP)
	python3 scripts/eco_design.py $< --rtl $(ECO2_DIR)/rtl --out $@

$(ECO2_TOP_DESIGN): $(TOP_DESIGN) scripts/eco_design.py $(ECO2_RTL_STAMP)
	python3 scripts/eco_design.py $< --rtl $(ECO2_DIR)/rtl --out $@

# Synthesis of the twice-patched RTL, as for the first ECO
eco2-synth-tower: $(ECO2_SYNTH_DIR)/$(TOWER_NAME).v
eco2-synth-top: $(ECO2_SYNTH_DIR)/$(TOP_NAME).v
eco2-synth-ref: $(ECO2_SYNTH_DIR)/$(TOP_NAME)_sky130.v

$(ECO2_SYNTH_DIR)/$(TOWER_NAME).v: $(ECO2_RTL_STAMP) $(TOWER_DESIGN) constraints/tpg_tower.sdc tools/synth.tcl \
                                   flow/common/ihp-sg13g2.tcl | $(ECO2_TOWER_DESIGN)
	$(call SYNTHESIZE,$(TOWER_NAME),ihp-sg13g2,constraints/tpg_tower.sdc,$(ECO2_TOWER_RTL),,,$@)

$(ECO2_SYNTH_DIR)/$(TOP_NAME).v: $(ECO2_RTL_STAMP) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl \
                                 flow/common/ihp-sg13g2.tcl $(TOWER_VIEWS) | $(ECO2_TOP_DESIGN)
	$(call SYNTHESIZE,$(TOP_NAME),ihp-sg13g2,constraints/hcal_tpg.sdc,$(ECO2_TOP_RTL),$(TOWER_NAME),$(TOWER_VIEWS),$@)

$(ECO2_SYNTH_DIR)/$(TOP_NAME)_sky130.v: $(ECO2_RTL_STAMP) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl \
                                        flow/common/sky130hd.tcl | $(ECO2_TOP_DESIGN)
	$(call SYNTHESIZE,$(TOP_NAME),sky130hd,constraints/hcal_tpg.sdc,$(ECO2_SKY130_RTL),,,$@)

# Partition netlist that sign-off takes as the second ECO's synthesis:
# release 1.4's synthesized partition with a mux in front of each SRAM write
# enable, as the layout has it. Sign-off proves it equal to the twice-patched
# RTL and to the layout. A fresh synthesis of the twice-patched RTL comes out
# 166 cells larger, and sign-off's comparison of it with the layout left 36
# registers of one fit undecided.
ECO2_TOWER_SIGNOFF_NETLIST := $(ECO2_DIR)/netlist/$(TOWER_NAME).v
.PHONY: eco2-netlist-tower
eco2-netlist-tower: $(ECO2_TOWER_SIGNOFF_NETLIST)

$(ECO2_TOWER_SIGNOFF_NETLIST): $(ECO_SYNTH_DIR)/$(TOWER_NAME).v scripts/sram_hold_copy.py
	python3 scripts/sram_hold_copy.py $< $@
