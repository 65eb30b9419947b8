# Scan enable arrival in shift

# Final layouts, whose clock gates take their test enable from scan_en
ARRIVAL_TOWER_STAGE ?= $(FINAL)
ARRIVAL_TOP_STAGE ?= $(FINAL)
ARRIVAL_TEST_ENABLE := scan_en
ARRIVAL_PERIOD ?=

# The top reads the partition's hand-off views of the same layout
ARRIVAL_TOWER_LEF ?= $(VIEWS_TOWER)/$(TOWER_NAME).lef
ARRIVAL_TOWER_LIB ?= $(VIEWS_TOWER)/$(TOWER_NAME)_slow.lib
ARRIVAL_TIME_LIMIT ?= 900
ARRIVAL_DIR := $(BUILD)/scan_enable

# The sessions and their extraction run on four threads at most
ARRIVAL_ENV = NUM_CORES=4 ARRIVAL_DIR=$(ARRIVAL_DIR) ARRIVAL_TEST_ENABLE=$(ARRIVAL_TEST_ENABLE) \
	ARRIVAL_PERIOD=$(ARRIVAL_PERIOD)

# Run one level's session and fail unless it ends in a pass: $(call ARRIVAL_RUN,level,name,variables)
define ARRIVAL_RUN
	@mkdir -p $(ARRIVAL_DIR)
	@echo "scan-enable-arrival: $(2)"
	rm -f $(ARRIVAL_DIR)/$(2).tsv
	$(3) $(ARRIVAL_ENV) ARRIVAL_LEVEL=$(1) timeout $(ARRIVAL_TIME_LIMIT) $(PNR) -exit scripts/scan_enable_arrival.tcl 2>&1 \
	  | tee $(ARRIVAL_DIR)/$(2).log
	@grep -q '^scan_enable: PASS ' $(ARRIVAL_DIR)/$(2).log || { echo "scan-enable-arrival: $(2) gave no pass"; exit 1; }
endef

.PHONY: scan-enable-arrival scan-enable-arrival-tower scan-enable-arrival-top
scan-enable-arrival: scan-enable-arrival-top

scan-enable-arrival-tower:
	$(call ARRIVAL_RUN,tower,$(TOWER_NAME),$(TOWER_ENV) ARRIVAL_STAGE=$(ARRIVAL_TOWER_STAGE))

# The top adds the partition's own figures, so the partition goes first
scan-enable-arrival-top: scan-enable-arrival-tower
	$(call ARRIVAL_RUN,top,$(TOP_NAME),TOP_NAME=$(TOP_NAME) TOWER_NAME=$(TOWER_NAME) TOP_BUILD=$(TOP_BUILD) \
	  TOWER_LEF=$(ARRIVAL_TOWER_LEF) TOWER_LIB=$(ARRIVAL_TOWER_LIB) ARRIVAL_STAGE=$(ARRIVAL_TOP_STAGE) \
	  ARRIVAL_TOWER_NAME=$(TOWER_NAME) ARRIVAL_TOWER_STAGE=$(ARRIVAL_TOWER_STAGE) \
	  ARRIVAL_TOWER_TSV=$(ARRIVAL_DIR)/$(TOWER_NAME).tsv)
