# Scan mode edges at the SRAM gates and reset bypasses

# Final layouts, and the partition views that the top's layout read
SCAN_MODE_TOWER_STAGE ?= 11_finish
SCAN_MODE_TOP_STAGE ?= 11_finish
SCAN_MODE_TOWER_LEF ?= $(TOWER_LEF)
SCAN_MODE_TOWER_LIB ?= $(TOWER_LIB)
SCAN_MODE_DIR ?= $(BUILD)/scan_mode
SCAN_MODE_TIME_LIMIT ?= 900

# Wait after the rise of scan_mode before scan_en rises and the clocks
# start, and each reset's minimum length after its fall (interface
# description, Resets)
SCAN_MODE_ENTRY_WAIT_NS ?= 80
SCAN_MODE_RESET_LENGTHS_NS ?= rst_core_n=80 rst_ro_n=50 rst_ahb_n=80

# Gates and bypasses that the RTL gives each level: a coefficient SRAM per
# depth channel in the partition, two history SRAMs and three reset
# synchronizers at the top
SCAN_MODE_DEPTHS := $(or $(patsubst TPG_DEPTHS=%,%,$(filter TPG_DEPTHS=%,$(DEFINES))),3)

# The sessions and their extraction run on four threads at most
SCAN_MODE_ENV = NUM_CORES=4 SCAN_MODE_DIR=$(SCAN_MODE_DIR) SCAN_MODE_ENTRY_WAIT_NS=$(SCAN_MODE_ENTRY_WAIT_NS) \
	SCAN_MODE_RESET_LENGTHS_NS="$(SCAN_MODE_RESET_LENGTHS_NS)"

# Run one level's session and fail unless it ends in a pass: $(call SCAN_MODE_RUN,level,name,variables)
define SCAN_MODE_RUN
	@mkdir -p $(SCAN_MODE_DIR)
	@echo "scan-mode-arrival: $(2)"
	rm -f $(SCAN_MODE_DIR)/$(2).tsv
	$(3) $(SCAN_MODE_ENV) SCAN_MODE_LEVEL=$(1) timeout $(SCAN_MODE_TIME_LIMIT) $(PNR) -exit scripts/scan_mode_arrival.tcl 2>&1 \
	  | tee $(SCAN_MODE_DIR)/$(2).log
	@grep -q '^scan_mode: PASS ' $(SCAN_MODE_DIR)/$(2).log || { echo "scan-mode-arrival: $(2) gave no pass"; exit 1; }
endef

.PHONY: scan-mode-arrival scan-mode-arrival-tower scan-mode-arrival-top
scan-mode-arrival: scan-mode-arrival-top

scan-mode-arrival-tower:
	$(call SCAN_MODE_RUN,tower,$(TOWER_NAME),$(TOWER_ENV) SCAN_MODE_STAGE=$(SCAN_MODE_TOWER_STAGE) \
	  SCAN_MODE_SRAMS=$(SCAN_MODE_DEPTHS) SCAN_MODE_BYPASSES=0)

# The top adds the partition's own figures, so the partition goes first
scan-mode-arrival-top: scan-mode-arrival-tower
	$(call SCAN_MODE_RUN,top,$(TOP_NAME),TOP_NAME=$(TOP_NAME) TOWER_NAME=$(TOWER_NAME) TOP_BUILD=$(TOP_BUILD) \
	  TOWER_LEF=$(SCAN_MODE_TOWER_LEF) TOWER_LIB=$(SCAN_MODE_TOWER_LIB) SCAN_MODE_STAGE=$(SCAN_MODE_TOP_STAGE) \
	  SCAN_MODE_SRAMS=2 SCAN_MODE_BYPASSES=3 SCAN_MODE_PARTITIONS=4 SCAN_MODE_TOWER_SRAMS=$(SCAN_MODE_DEPTHS) \
	  SCAN_MODE_TOWER_NAME=$(TOWER_NAME) SCAN_MODE_TOWER_STAGE=$(SCAN_MODE_TOWER_STAGE) \
	  SCAN_MODE_TOWER_TSV=$(SCAN_MODE_DIR)/$(TOWER_NAME).tsv)
