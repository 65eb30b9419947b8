# Retention of the SRAMs through scan

RETENTION_DIR ?= $(BUILD)/retention
RETENTION_TOWER_NETLIST ?= $(TOWER)/$(FINAL).v
RETENTION_TOP_NETLIST ?= $(TOP_BUILD)/$(FINAL).v
RETENTION_TIMEOUT ?= 600
SEED ?= 1

# The design files' defines give the bench its channel count and cell names
RETENTION_DEFINES ?= $(DEFINES)

RETENTION_ENV = SIM=$(TEST_SIM) SEED=$(SEED) RETENTION_TIMEOUT=$(RETENTION_TIMEOUT) \
                RETENTION_DEFINES="$(RETENTION_DEFINES)"

.PHONY: retention retention-tower retention-top

retention: retention-tower retention-top

# Write every SRAM word, run scan, leave it and compare the words. The rules
# name no prerequisite, because one would start the layout flows, so a
# missing netlist fails the test instead. The top runs through the
# partition's netlist.
retention-tower:
	$(RETENTION_ENV) tests/retention/run.sh $(RETENTION_TOWER_NETLIST) $(TOWER_NAME) \
	  $(call chain_count,TOWER_CHAINS) $(RETENTION_DIR)/$(TOWER_NAME)

retention-top:
	$(RETENTION_ENV) tests/retention/run.sh $(RETENTION_TOP_NETLIST) $(TOP_NAME) \
	  $(call chain_count,TOP_CHAINS) $(RETENTION_DIR)/$(TOP_NAME) $(RETENTION_TOWER_NETLIST)
