# Equivalence chains of both levels

EQUIV_CHAIN_DIR := $(BUILD)/equiv_chain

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

# Capture holds scan_mode high and scan_en low. The functional proofs hold
# both low and the routed comparisons leave them free, so only these see the
# clock gates' test enables and the SRAM write enables that scan_mode holds.
# The routed comparisons above carry both proofs to the routed netlists.
CAPTURE_HELD := scan_mode=1 scan_en=0
EQUIV_CAPTURE_DIR ?= $(BUILD)/equiv_capture

.PHONY: equiv-capture equiv-capture-tower equiv-capture-top
equiv-capture: equiv-capture-tower equiv-capture-top

equiv-capture-tower: $(TOWER_EQUIV_NETLIST) $(SYNTH_DIR)/$(TOWER_NAME).v $(TOWER_RTL) tools/equiv.tcl
	@mkdir -p $(EQUIV_CAPTURE_DIR)
	$(call EQUIVALENCE,$(TOWER_NAME),$(PLATFORM),$(TOWER_RTL),$(TOWER_EQUIV_NETLIST),$(SYNTH_DIR)/$(TOWER_NAME)/stages,$(EQUIV_CAPTURE_DIR)/$(TOWER_NAME),clk_core,$(CAPTURE_HELD),scan_out)

equiv-capture-top: $(TOP_EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP_NAME).v $(TOP_RTL) tools/equiv.tcl
	@mkdir -p $(EQUIV_CAPTURE_DIR)
	$(call EQUIVALENCE,$(TOP_NAME),$(PLATFORM),$(TOP_RTL),$(TOP_EQUIV_NETLIST),$(SYNTH_DIR)/$(TOP_NAME)/stages,$(EQUIV_CAPTURE_DIR)/$(TOP_NAME),$(TOP_CLOCKS),$(CAPTURE_HELD),scan_out,$(TOWER_NAME))
