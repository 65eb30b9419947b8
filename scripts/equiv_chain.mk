# Equivalence chains of both levels

EQUIV_CHAIN_DIR := $(BUILD)/equiv_chain

# The metal-only ECO moved the clock gates' test enables to scan_en, so its
# routed netlists are compared with copies of the placed ones whose test
# enables are on scan_en too
ifeq ($(FINAL),12_metal_eco)
EQUIV_PLACED ?= $(EQUIV_CHAIN_DIR)/$(TOWER_NAME)_placed_scan_en.v
EQUIV_TOP_PLACED ?= $(EQUIV_CHAIN_DIR)/$(TOP_NAME)_placed_scan_en.v
endif

# The second ECO also holds the SRAM write enables low in scan, so its copies
# get a mux in front of each of them as well
ifeq ($(FINAL),13_metal_eco2)
EQUIV_PLACED ?= $(EQUIV_CHAIN_DIR)/$(TOWER_NAME)_placed_eco2.v
EQUIV_TOP_PLACED ?= $(EQUIV_CHAIN_DIR)/$(TOP_NAME)_placed_eco2.v
endif
EQUIV_PLACED ?= $(TOWER)/$(TOWER_PLACED).v
EQUIV_ROUTED ?= $(TOWER)/$(FINAL).v

# Leave scan_en free, so that the scan chains are compared as well. Held at 0
# it hides a swapped chain link.
EQUIV_ROUTED_HELD ?=

.PHONY: equiv-routed-tower

# Prove the routed netlist equal to the placed one, which equiv-tower proves
# equal to the RTL
equiv-routed-tower: $(EQUIV_PLACED) $(EQUIV_ROUTED) tools/equiv_netlists.tcl
	@mkdir -p $(EQUIV_CHAIN_DIR)
	$(call EQUIVALENCE_NETLISTS,$(TOWER_NAME),$(PLATFORM),$(EQUIV_PLACED),$(EQUIV_ROUTED),$(EQUIV_CHAIN_DIR)/$(TOWER_NAME),clk_core,$(EQUIV_ROUTED_HELD))

# Equivalence of the top
TOP_CLOCKS := clk_core clk_ro clk_ahb

# The top's flow keeps its placed netlist only in the database. The port map's
# rule writes it next to the database.
TOP_EQUIV_NETLIST ?= $(TOP_BUILD)/7_resize.v
TOP_EQUIV_DIR ?= $(TOP_BUILD)/equiv
EQUIV_TOP_PLACED ?= $(TOP_EQUIV_NETLIST)
EQUIV_TOP_ROUTED ?= $(TOP_BUILD)/$(FINAL).v
EQUIV_TOP_CHAIN_DIR ?= $(EQUIV_CHAIN_DIR)

.PHONY: equiv-top equiv-routed-top

# Prove the placed, scan-stitched top equal to its RTL in the functional mode,
# with the partitions as black boxes
equiv-top: $(TOP_EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP_NAME).v $(TOP_RTL) tools/equiv.tcl
	$(call EQUIVALENCE,$(TOP_NAME),$(PLATFORM),$(TOP_RTL),$(TOP_EQUIV_NETLIST),$(SYNTH_DIR)/$(TOP_NAME)/stages,$(TOP_EQUIV_DIR),$(TOP_CLOCKS),scan_en=0,scan_out,$(TOWER_NAME))

# Prove the routed top equal to the placed one, with scan_en free. The
# partition's timing view stands in for its netlist, so that each partition
# is compared at its pins like the SRAMs.
equiv-routed-top: $(EQUIV_TOP_PLACED) $(EQUIV_TOP_ROUTED) $(TOWER_LIB) tools/equiv_netlists.tcl
	@mkdir -p $(EQUIV_TOP_CHAIN_DIR)
	$(call EQUIVALENCE_NETLISTS,$(TOP_NAME),$(PLATFORM),$(EQUIV_TOP_PLACED),$(EQUIV_TOP_ROUTED),$(EQUIV_TOP_CHAIN_DIR)/$(TOP_NAME),$(TOP_CLOCKS),$(EQUIV_ROUTED_HELD),$(TOWER_LIB))

# Placed netlists with every clock gate's test enable on scan_en
$(EQUIV_CHAIN_DIR)/$(TOWER_NAME)_placed_scan_en.v: $(TOWER)/$(TOWER_PLACED).v tests/scan_shift/test_enable_copy.py
	@mkdir -p $(dir $@)
	python3 tests/scan_shift/test_enable_copy.py $< $@

$(EQUIV_CHAIN_DIR)/$(TOP_NAME)_placed_scan_en.v: $(TOP_EQUIV_NETLIST) tests/scan_shift/test_enable_copy.py
	@mkdir -p $(dir $@)
	python3 tests/scan_shift/test_enable_copy.py $< $@

# Placed netlists as both ECOs leave them: test enables on scan_en and the
# SRAM write enables held low in scan
$(EQUIV_CHAIN_DIR)/%_placed_eco2.v: $(EQUIV_CHAIN_DIR)/%_placed_scan_en.v scripts/sram_hold_copy.py
	python3 scripts/sram_hold_copy.py $< $@
