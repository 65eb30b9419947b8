# Layout targets outside sign-off

TARGETS_DIR := $(BUILD)/targets
TARGETS_LEF := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef

# Final databases, or edited DEF copies of them
TARGETS_TOWER_DB ?= $(TOWER)/$(TOWER_FINAL).odb
TARGETS_TOP_DB ?= $(TOP_BUILD)/11_finish.odb

# Current files of each level's sign-off run
TARGETS_TOWER_CURRENTS ?= $(BUILD)/signoff/tpg_tower/ir
TARGETS_TOP_CURRENTS ?= $(BUILD)/signoff/hcal_tpg/ir

# Bounds the specification leaves open
UTILIZATION_TOLERANCE ?= 1.0
ASPECT_MIN ?= 1.9
ASPECT_MAX ?= 2.1

.PHONY: targets targets-tower targets-top

# Layout and current density checks of one level:
# $(call TARGETS_CHECKS,level,database,current folder)
define TARGETS_CHECKS
	@mkdir -p $(TARGETS_DIR)/$(1)
	@rm -f $(TARGETS_DIR)/$(1)/supply_shapes.txt
	@echo "== targets: $(1) layout, $(2)"
	-@TARGETS_LEVEL=$(1) TARGETS_DB=$(2) TARGETS_SHAPES=$(TARGETS_DIR)/$(1)/supply_shapes.txt \
	  TARGETS_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  TARGETS_ASPECT_MIN=$(ASPECT_MIN) TARGETS_ASPECT_MAX=$(ASPECT_MAX) \
	  $(PNR) -threads 4 -exit scripts/check_targets.tcl 2>&1 | tee $(TARGETS_DIR)/$(1)/layout.log
	@echo "== targets: $(1) current density, $(3)"
	-@python3 scripts/current_density.py --level $(1) --lef $(TARGETS_LEF) \
	  --shapes $(TARGETS_DIR)/$(1)/supply_shapes.txt --currents $(3) 2>&1 | tee $(TARGETS_DIR)/$(1)/current.log
endef

# Count the target lines of the logs. A log without its closing line comes
# from a check that did not finish, which counts as one failure.
define TARGETS_SUMMARY
	@passed=0; failed=0; \
	for log in $(1); do \
	  passed=$$((passed + $$(cat $$log 2>/dev/null | grep -c '^pass '))); \
	  failed=$$((failed + $$(cat $$log 2>/dev/null | grep -c '^FAIL '))); \
	  if ! grep -Eq '^[a-z_]+: [a-z_]+, [0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null; then \
	    echo "FAIL $$log: the check did not finish"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

TARGETS_TOWER_LOGS := $(TARGETS_DIR)/tpg_tower/layout.log $(TARGETS_DIR)/tpg_tower/current.log
TARGETS_TOP_LOGS := $(TARGETS_DIR)/hcal_tpg/layout.log $(TARGETS_DIR)/hcal_tpg/current.log

targets-tower:
	$(call TARGETS_CHECKS,tpg_tower,$(TARGETS_TOWER_DB),$(TARGETS_TOWER_CURRENTS))
	$(call TARGETS_SUMMARY,$(TARGETS_TOWER_LOGS))

targets-top:
	$(call TARGETS_CHECKS,hcal_tpg,$(TARGETS_TOP_DB),$(TARGETS_TOP_CURRENTS))
	$(call TARGETS_SUMMARY,$(TARGETS_TOP_LOGS))

targets:
	$(call TARGETS_CHECKS,tpg_tower,$(TARGETS_TOWER_DB),$(TARGETS_TOWER_CURRENTS))
	$(call TARGETS_CHECKS,hcal_tpg,$(TARGETS_TOP_DB),$(TARGETS_TOP_CURRENTS))
	$(call TARGETS_SUMMARY,$(TARGETS_TOWER_LOGS) $(TARGETS_TOP_LOGS))
