# Power by cell class

BUILD ?= build
POWER_CLASSES_DIR ?= $(BUILD)/power_classes
POWER_CLASSES_TOWER ?= $(REPORTS)/$(TOWER_NAME)
POWER_CLASSES_TOP ?= $(REPORTS)/$(TOP_NAME)
POWER_CLASSES_TOLERANCE ?= 0.1

.PHONY: power-classes
power-classes: scripts/power_classes.py
	python3 scripts/power_classes.py --partition $(POWER_CLASSES_TOWER) --top $(POWER_CLASSES_TOP) \
	  --out $(POWER_CLASSES_DIR) --partitions 4 --tolerance $(POWER_CLASSES_TOLERANCE)
