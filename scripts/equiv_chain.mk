# Equivalence of the routed partition

EQUIV_CHAIN_DIR := $(BUILD)/equiv_chain
EQUIV_PLACED ?= $(TOWER)/$(TOWER_PLACED).v
EQUIV_ROUTED ?= $(TOWER)/$(TOWER_FINAL).v

# Leave scan_en free, so that the scan chains are compared as well. Held at 0
# it hides a swapped chain link.
EQUIV_ROUTED_HELD ?=

.PHONY: equiv-routed-tower

# Prove the routed netlist equal to the placed one, which equiv-tower proves
# equal to the RTL
equiv-routed-tower: $(EQUIV_PLACED) $(EQUIV_ROUTED) tools/equiv_netlists.tcl
	@mkdir -p $(EQUIV_CHAIN_DIR)
	$(call EQUIVALENCE_NETLISTS,tpg_tower,$(PLATFORM),$(EQUIV_PLACED),$(EQUIV_ROUTED),$(EQUIV_CHAIN_DIR)/tpg_tower,clk_core,$(EQUIV_ROUTED_HELD))
