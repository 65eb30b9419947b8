# Cells added by layout, by class

BUILD ?= build
CELL_CLASSES_DIR ?= $(BUILD)/cell_classes
CELL_CLASSES_TOWER_STAGES = 1_floorplan 2_pins 3_scan 4_power 5_stitch 6_place 6_spares 7_resize 9_cts 10_route 10_eco \
                            11_finish
CELL_CLASSES_TOP_STAGES = 1_floorplan 2_macros 3_pins 4_pdn 5_raw_bus 6_place 6_spares 7_resize 9_cts 10_route 10_eco \
                          10_antenna 11_finish

# Hold cells whose endpoints keep more hold slack than this at sign-off, in
# ns, count as bought beyond need
CELL_CLASSES_SURPLUS ?= 0.1

# Classify one level: $(call CELL_CLASSES,level,stage folder,stages)
define CELL_CLASSES
	@mkdir -p $(CELL_CLASSES_DIR)
	CELLS_LEVEL=$(1) CELLS_DB=$(2)/$(FINAL).odb CELLS_NETLIST=$(SYNTH_DIR)/$(1).v \
	  CELLS_STAGES="$(foreach stage,$(3),$(2)/$(stage).def)" CELLS_SIGNOFF=$(REPORTS)/$(1) \
	  CELLS_SURPLUS=$(CELL_CLASSES_SURPLUS) CELLS_OUT=$(CELL_CLASSES_DIR)/$(1) \
	  $(PNR) -threads 1 -exit scripts/cell_classes.tcl
endef

.PHONY: cell-classes-tower cell-classes-top
cell-classes-tower:
	$(call CELL_CLASSES,$(TOWER_NAME),$(TOWER),$(CELL_CLASSES_TOWER_STAGES))

cell-classes-top:
	$(call CELL_CLASSES,$(TOP_NAME),$(TOP_BUILD),$(CELL_CLASSES_TOP_STAGES))

ifndef PNR
include tools/tools.mk
endif
