# Nets that the metal-only ECO changed at each level

ECO_NETS_DIR ?= $(BUILD)/eco_nets

.PHONY: eco-nets
eco-nets: scripts/eco_nets.py
	@mkdir -p $(ECO_NETS_DIR)
	python3 scripts/eco_nets.py $(TOWER)/11_finish.def $(TOWER)/12_metal_eco.def --level $(TOWER_NAME) \
	  --moves $(TOWER)/12_metal_eco_moves.tsv --output $(ECO_NETS_DIR)/$(TOWER_NAME).tsv
	python3 scripts/eco_nets.py $(TOP_BUILD)/11_finish.def $(TOP_BUILD)/12_metal_eco.def --level $(TOP_NAME) \
	  --moves $(TOP_BUILD)/12_metal_eco_moves.tsv --widened $(TOP_BUILD)/12_metal_eco_widened.tsv \
	  --output $(ECO_NETS_DIR)/$(TOP_NAME).tsv
