# Checks of the SRAM writes held off in scan

ECO2_CHECKS_DIR ?= $(BUILD)/eco2_checks
ECO2_TOWER_NETLIST ?= $(TOWER)/13_metal_eco2.v
ECO2_TOP_NETLIST ?= $(TOP_BUILD)/13_metal_eco2.v
ECO2_BASE_TOWER_NETLIST ?= $(TOWER)/12_metal_eco.v
ECO2_BASE_TOP_NETLIST ?= $(TOP_BUILD)/12_metal_eco.v
ECO2_CHECKS_THREADS ?= 4
ECO2_CHECKS_TOWER_LIB ?= $(TOWER_LIB)
FUNCTION_HELD := scan_mode=0 scan_en=0

.PHONY: equiv2-capture-tower equiv2-function-tower equiv2-capture-top equiv2-function-top \
        equiv2-eco-base-tower equiv2-eco-base-top eco2-nets images-eco2

define need_eco2_rtl
	@[ -n "$(ECO2_SYNTH_DIR)" ] && [ -n "$(strip $(1))" ] || \
	  { echo "eco2-checks: scripts/eco2_rtl.mk gives no twice-patched RTL, so $@ cannot run"; exit 1; }
endef

# The routed partition's own proof against the RTL ends undecided, so these
# go through release 1.3's placed partition. A copy of it as both patches
# leave it (test enables on scan_en, a mux in front of each SRAM write
# enable) is proved equal to the twice-patched RTL, then the ECO netlist
# equal to that copy register by register, both with the scan controls held.
ECO2_PLACED_TOWER := $(ECO2_CHECKS_DIR)/$(TOWER_NAME)_placed.v
$(ECO2_PLACED_TOWER): $(TOWER)/$(TOWER_PLACED).v tests/scan_shift/test_enable_copy.py scripts/sram_hold_copy.py
	@mkdir -p $(dir $@)
	python3 tests/scan_shift/test_enable_copy.py $< $(basename $@)_scan_en.v
	python3 scripts/sram_hold_copy.py $(basename $@)_scan_en.v $@

# Proof chain of the partition: $(call EQUIV2_TOWER,held inputs,folder).
# The search is guided by the stages of release 1.4's synthesis, whose
# netlist matches the placed partition. Those of the twice-patched RTL's
# synthesis, which came out 166 cells larger, left it undecided after 15
# minutes. The stages only guide: the reference is built from the
# twice-patched RTL.
define EQUIV2_TOWER
	$(call need_eco2_rtl,$(ECO2_TOWER_RTL))
	$(call need_files,$(ECO2_TOWER_NETLIST))
	@mkdir -p $(2)
	$(call EQUIVALENCE,$(TOWER_NAME),$(PLATFORM),$(ECO2_TOWER_RTL),$(ECO2_PLACED_TOWER),$(ECO_SYNTH_DIR)/$(TOWER_NAME)/stages,$(2)/$(TOWER_NAME)_rtl,clk_core,$(1),scan_out)
	$(call EQUIVALENCE_NETLISTS,$(TOWER_NAME),$(PLATFORM),$(ECO2_PLACED_TOWER),$(ECO2_TOWER_NETLIST),$(2)/$(TOWER_NAME)_routed,clk_core,$(1))
endef

equiv2-capture-tower equiv2-function-tower equiv2-capture-top equiv2-function-top: override NUM_CORES := $(ECO2_CHECKS_THREADS)

equiv2-capture-tower: $(ECO2_RTL_STAMP) $(ECO_SYNTH_DIR)/$(TOWER_NAME).v $(ECO2_PLACED_TOWER) tools/equiv.tcl tools/equiv_netlists.tcl
	$(call EQUIV2_TOWER,$(CAPTURE_HELD),$(ECO2_CHECKS_DIR)/capture)

equiv2-function-tower: $(ECO2_RTL_STAMP) $(ECO_SYNTH_DIR)/$(TOWER_NAME).v $(ECO2_PLACED_TOWER) tools/equiv.tcl tools/equiv_netlists.tcl
	$(call EQUIV2_TOWER,$(FUNCTION_HELD),$(ECO2_CHECKS_DIR)/function)

# The top's proofs against the RTL, with the partitions as black boxes
define EQUIV2_TOP
	$(call need_eco2_rtl,$(ECO2_TOP_RTL))
	$(call need_files,$(ECO2_TOP_NETLIST))
	@mkdir -p $(2)
	$(call EQUIVALENCE,$(TOP_NAME),$(PLATFORM),$(ECO2_TOP_RTL),$(ECO2_TOP_NETLIST),$(ECO2_SYNTH_DIR)/$(TOP_NAME)/stages,$(2)/$(TOP_NAME),$(TOP_CLOCKS),$(1),scan_out,$(TOWER_NAME))
endef

equiv2-capture-top: $(ECO2_SYNTH_DIR)/$(TOP_NAME).v tools/equiv.tcl
	$(call EQUIV2_TOP,$(CAPTURE_HELD),$(ECO2_CHECKS_DIR)/capture)

equiv2-function-top: $(ECO2_SYNTH_DIR)/$(TOP_NAME).v tools/equiv.tcl
	$(call EQUIV2_TOP,$(FUNCTION_HELD),$(ECO2_CHECKS_DIR)/function)

# Prove each ECO netlist equal to release 1.4's in the functional mode,
# register by register; the top reads the partition's timing view. Nothing
# in release 1.4's partition reads scan_mode, which the checker refuses to
# hold in the reference, so the partition's ECO netlist is the reference.
equiv2-eco-base-tower: tools/equiv_netlists.tcl
	$(call need_files,$(ECO2_BASE_TOWER_NETLIST) $(ECO2_TOWER_NETLIST))
	@mkdir -p $(ECO2_CHECKS_DIR)/eco_base
	$(call EQUIVALENCE_NETLISTS,$(TOWER_NAME),$(PLATFORM),$(ECO2_TOWER_NETLIST),$(ECO2_BASE_TOWER_NETLIST),$(ECO2_CHECKS_DIR)/eco_base/$(TOWER_NAME),clk_core,$(FUNCTION_HELD))

equiv2-eco-base-top: tools/equiv_netlists.tcl
	$(call need_files,$(ECO2_BASE_TOP_NETLIST) $(ECO2_TOP_NETLIST) $(ECO2_CHECKS_TOWER_LIB))
	@mkdir -p $(ECO2_CHECKS_DIR)/eco_base
	$(call EQUIVALENCE_NETLISTS,$(TOP_NAME),$(PLATFORM),$(ECO2_BASE_TOP_NETLIST),$(ECO2_TOP_NETLIST),$(ECO2_CHECKS_DIR)/eco_base/$(TOP_NAME),$(TOP_CLOCKS),$(FUNCTION_HELD),$(ECO2_CHECKS_TOWER_LIB))

# Nets that the second ECO changed at each level, against release 1.4's DEF
ECO2_NETS_DIR ?= $(BUILD)/eco2_nets
eco2-nets: scripts/eco_nets.py
	@mkdir -p $(ECO2_NETS_DIR)
	python3 scripts/eco_nets.py $(TOWER)/12_metal_eco.def $(TOWER)/13_metal_eco2.def --level $(TOWER_NAME) \
	  --moves $(TOWER)/13_metal_eco2_moves.tsv --output $(ECO2_NETS_DIR)/$(TOWER_NAME).tsv
	python3 scripts/eco_nets.py $(TOP_BUILD)/12_metal_eco.def $(TOP_BUILD)/13_metal_eco2.def --level $(TOP_NAME) \
	  --moves $(TOP_BUILD)/13_metal_eco2_moves.tsv --output $(ECO2_NETS_DIR)/$(TOP_NAME).tsv

# Pictures of those nets and the spares used over each layout
images-eco2:
	$(call ECO_IMAGE,$(TOWER)/13_metal_eco2.def,$(TOWER_LEFS),$(ECO2_NETS_DIR)/$(TOWER_NAME).tsv,$(TOWER)/13_metal_eco2_moves.tsv,$(TOWER)/13_metal_eco2_nets.png) \
	  -rd spares=$(TOWER)/13_metal_eco2_spares.tsv
	$(call ECO_IMAGE,$(TOP_BUILD)/13_metal_eco2.def,$(TOP_LEFS),$(ECO2_NETS_DIR)/$(TOP_NAME).tsv,$(TOP_BUILD)/13_metal_eco2_moves.tsv,$(TOP_BUILD)/13_metal_eco2_nets.png) \
	  -rd spares=$(TOP_BUILD)/13_metal_eco2_spares.tsv
