# Layout targets outside sign-off

TARGETS_DIR := $(BUILD)/targets
TARGETS_LEF := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef

# Final databases, or edited DEF copies of them
TARGETS_TOWER_DB ?= $(TOWER)/$(FINAL).odb
TARGETS_TOP_DB ?= $(TOP_BUILD)/$(FINAL).odb

# Current files of each level's sign-off run
TARGETS_TOWER_CURRENTS ?= $(REPORTS)/$(TOWER_NAME)/ir
TARGETS_TOP_CURRENTS ?= $(REPORTS)/$(TOP_NAME)/ir

# Layer of the feed points of each kind of level, which must carry current
TARGETS_FED_LAYER_partition := TopMetal1
TARGETS_FED_LAYER_top := TopMetal2

# Bounds the specification leaves open
UTILIZATION_TOLERANCE ?= 1.0
ASPECT_MIN ?= 1.9
ASPECT_MAX ?= 2.1

.PHONY: targets targets-tower targets-top

# Layout and current density checks of one level:
# $(call TARGETS_CHECKS,partition or top,level,database,current folder)
define TARGETS_CHECKS
	@mkdir -p $(TARGETS_DIR)/$(2)
	@rm -f $(TARGETS_DIR)/$(2)/supply_shapes.txt
	@echo "== targets: $(2) layout, $(3)"
	-@TARGETS_KIND=$(1) TARGETS_LEVEL=$(2) TARGETS_DB=$(3) TARGETS_SHAPES=$(TARGETS_DIR)/$(2)/supply_shapes.txt \
	  TARGETS_UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  TARGETS_ASPECT_MIN=$(ASPECT_MIN) TARGETS_ASPECT_MAX=$(ASPECT_MAX) \
	  $(PNR) -threads 4 -exit scripts/check_targets.tcl 2>&1 | tee $(TARGETS_DIR)/$(2)/layout.log
	@echo "== targets: $(2) current density, $(4)"
	-@python3 scripts/current_density.py --level $(2) --lef $(TARGETS_LEF) \
	  --shapes $(TARGETS_DIR)/$(2)/supply_shapes.txt --currents $(4) --fed-layer $(TARGETS_FED_LAYER_$(1)) \
	  2>&1 | tee $(TARGETS_DIR)/$(2)/current.log
endef

# Count the target lines of the logs. A log without its closing line comes
# from a check that did not finish, which counts as one failure.
define TARGETS_SUMMARY
	@passed=0; failed=0; \
	for log in $(1); do \
	  passed=$$((passed + $$(cat $$log 2>/dev/null | grep -c '^pass '))); \
	  failed=$$((failed + $$(cat $$log 2>/dev/null | grep -c '^FAIL '))); \
	  if ! grep -Eq '^[a-z_]+: [a-z0-9_]+, [0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null; then \
	    echo "FAIL $$log: the check did not finish"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "targets: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

TARGETS_TOWER_LOGS := $(TARGETS_DIR)/$(TOWER_NAME)/layout.log $(TARGETS_DIR)/$(TOWER_NAME)/current.log
TARGETS_TOP_LOGS := $(TARGETS_DIR)/$(TOP_NAME)/layout.log $(TARGETS_DIR)/$(TOP_NAME)/current.log

targets-tower:
	$(call TARGETS_CHECKS,partition,$(TOWER_NAME),$(TARGETS_TOWER_DB),$(TARGETS_TOWER_CURRENTS))
	$(call TARGETS_SUMMARY,$(TARGETS_TOWER_LOGS))

targets-top:
	$(call TARGETS_CHECKS,top,$(TOP_NAME),$(TARGETS_TOP_DB),$(TARGETS_TOP_CURRENTS))
	$(call TARGETS_SUMMARY,$(TARGETS_TOP_LOGS))

targets:
	$(call TARGETS_CHECKS,partition,$(TOWER_NAME),$(TARGETS_TOWER_DB),$(TARGETS_TOWER_CURRENTS))
	$(call TARGETS_CHECKS,top,$(TOP_NAME),$(TARGETS_TOP_DB),$(TARGETS_TOP_CURRENTS))
	$(call TARGETS_SUMMARY,$(TARGETS_TOWER_LOGS) $(TARGETS_TOP_LOGS))

# Feed points of the drop analysis at both levels, from the routed top and
# the partition's abstract. feeds writes the lists under signoff/, and
# feeds-check fails where a committed list differs from the layout's.
FEEDS_TOP_DEF ?= $(TOP_BUILD)/$(FINAL).def
FEEDS_TOWER_LEF ?= $(TOWER_LEF)
FEEDS_TOP_LIST ?= signoff/$(TOP_NAME).feeds.toml
FEEDS_TOWER_LIST ?= signoff/$(TOWER_NAME).feeds.toml

.PHONY: feeds feeds-check

feeds:
	python3 scripts/feed_points.py $(TOP_NAME) --def $(FEEDS_TOP_DEF) --output $(FEEDS_TOP_LIST)
	python3 scripts/feed_points.py $(TOWER_NAME) --def $(FEEDS_TOP_DEF) --lef $(FEEDS_TOWER_LEF) --output $(FEEDS_TOWER_LIST)

feeds-check:
	@status=0; \
	python3 scripts/feed_points.py $(TOP_NAME) --def $(FEEDS_TOP_DEF) --output $(FEEDS_TOP_LIST) --check || status=1; \
	python3 scripts/feed_points.py $(TOWER_NAME) --def $(FEEDS_TOP_DEF) --lef $(FEEDS_TOWER_LEF) \
	  --output $(FEEDS_TOWER_LIST) --check || status=1; \
	exit $$status
