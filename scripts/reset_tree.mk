# Reset distribution of the routed partition

RESET_TREE_DIR ?= $(BUILD)/reset_tree

.PHONY: reset-tree
reset-tree:
	@mkdir -p $(RESET_TREE_DIR)
	$(TOWER_ENV) RESET_STAGE=$(FINAL) RESET_OUT=$(RESET_TREE_DIR)/$(TOWER_NAME).tsv \
	  $(PNR) -exit scripts/reset_tree.tcl 2>&1 | tee $(RESET_TREE_DIR)/$(TOWER_NAME).log
