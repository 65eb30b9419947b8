# Hold buffers and delay cells of each level

HOLD_CELLS_TOWER_DEF ?= $(TOWER)/$(FINAL).def
HOLD_CELLS_TOP_DEF ?= $(TOP_BUILD)/$(FINAL).def
HOLD_CELLS_TABLE ?= $(BUILD)/hold_cells.tsv

.PHONY: hold-cells
hold-cells: scripts/hold_cells.py
	python3 scripts/hold_cells.py $(TOWER_NAME)=$(HOLD_CELLS_TOWER_DEF) $(TOP_NAME)=$(HOLD_CELLS_TOP_DEF) \
	  --table $(HOLD_CELLS_TABLE)
