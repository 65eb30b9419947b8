# Resets of the SRAM write starters at scan exit

SCAN_EXIT_TOWER_NETLIST ?= $(TOWER)/$(FINAL).v
SCAN_EXIT_TOP_NETLIST ?= $(TOP_BUILD)/$(FINAL).v
SCAN_EXIT_DIR ?= $(BUILD)/scan_exit_resets

# Slow views of the cells and both SRAMs, for pin directions, functions and
# the flops' reset pins
SCAN_EXIT_KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SCAN_EXIT_SRAM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SCAN_EXIT_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SCAN_EXIT_LIBERTY := $(SCAN_EXIT_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(SCAN_EXIT_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                     $(SCAN_EXIT_SRAM_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The trace holds scan_mode high, as at the end of a scan test when the
# resets are asserted
SCAN_EXIT_ARGS = $(foreach lib,$(SCAN_EXIT_LIBERTY),--liberty $(lib)) \
                 $(foreach macro,$(SCAN_EXIT_MACROS),--macro $(macro)) --hold scan_mode=1

.PHONY: scan-exit-resets scan-exit-resets-tower scan-exit-resets-top
scan-exit-resets: scan-exit-resets-tower scan-exit-resets-top

scan-exit-resets-tower: scripts/scan_exit_resets.py
	@mkdir -p $(SCAN_EXIT_DIR)
	@echo "== scan-exit-resets: $(TOWER_NAME) from $(SCAN_EXIT_TOWER_NETLIST)"
	python3 scripts/scan_exit_resets.py $(SCAN_EXIT_TOWER_NETLIST) --level partition $(SCAN_EXIT_ARGS) \
	  --reset-port rst_n:low --report $(SCAN_EXIT_DIR)/$(TOWER_NAME).txt

scan-exit-resets-top: scripts/scan_exit_resets.py
	@mkdir -p $(SCAN_EXIT_DIR)
	@echo "== scan-exit-resets: $(TOP_NAME) from $(SCAN_EXIT_TOP_NETLIST)"
	python3 scripts/scan_exit_resets.py $(SCAN_EXIT_TOP_NETLIST) --level top $(SCAN_EXIT_ARGS) \
	  --block $(SCAN_EXIT_TOWER_NETLIST) --reset-port rst_core_n:low --reset-port rst_ro_n:low \
	  --reset-port rst_ahb_n:low --report $(SCAN_EXIT_DIR)/$(TOP_NAME).txt
