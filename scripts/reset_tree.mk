# Reset distribution of the routed partition

RESET_TREE_DIR ?= $(BUILD)/reset_tree

.PHONY: reset-tree
reset-tree:
	@mkdir -p $(RESET_TREE_DIR)
	@mkdir -p $(TOWER)/eco_work
	ln -sf ../$(FINAL).odb $(TOWER)/eco_work/11_finish.odb
	$(TOWER_ENV) RESULTS_DIR=$(TOWER)/eco_work RESET_STAGE=11_finish RESET_OUT=$(RESET_TREE_DIR)/$(TOWER_NAME).tsv \
	  $(PNR) -exit scripts/reset_tree.tcl 2>&1 | tee $(RESET_TREE_DIR)/$(TOWER_NAME).log
