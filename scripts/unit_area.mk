# Synthesized cells and area by RTL unit

BUILD ?= build
ifndef SYNTHESIZE_UNITS
include tools/tools.mk
endif

UNIT_AREA_DIR ?= $(BUILD)/unit_area
UNIT_AREA_KIT := ihp-sg13g2

unit_sources.$(TOWER_NAME) := $(TOWER_RTL)
unit_sources.$(TOP_NAME) := $(TOP_RTL)
unit_boxes.$(TOP_NAME) := $(TOWER_NAME)
unit_libs.$(TOP_NAME) := $(TOWER_VIEWS)

# Print both tables, failing on a row that is not six fields
.PHONY: unit-area
unit-area: $(UNIT_AREA_DIR)/$(TOWER_NAME).tsv $(UNIT_AREA_DIR)/$(TOP_NAME).tsv
	@for level in $(TOWER_NAME) $(TOP_NAME); do \
	  echo; echo "$$level: synthesized standard cells by unit"; \
	  awk -F '\t' 'NF != 6 || (FNR > 1 && $$3 !~ /^[0-9]+$$/) { print "unit-area: line " FNR " of " FILENAME " is not a row of six fields"; bad = 1; exit } \
	    { printf "%-22s %9s %7s %11s %9s %9s\n", $$1, $$2, $$3, $$4, $$5, $$6 } \
	    END { if (FNR < 3) { print "unit-area: " FILENAME " holds no unit"; bad = 1 }; exit bad }' \
	    $(UNIT_AREA_DIR)/$$level.tsv || exit 1; \
	done

# Synthesize each level with its modules kept, and flat as the real synthesis
# does, each on at most four threads
UNIT_AREA_NETLISTS := $(foreach level,$(TOWER_NAME) $(TOP_NAME),$(UNIT_AREA_DIR)/$(level).v $(UNIT_AREA_DIR)/flat/$(level).v)
$(UNIT_AREA_NETLISTS): override NUM_CORES := 4

$(UNIT_AREA_DIR)/$(TOWER_NAME).v: $(TOWER_RTL) $(TOWER_DESIGN) constraints/tpg_tower.sdc tools/synth.tcl tools/unit_area.tcl \
                              flow/common/$(UNIT_AREA_KIT).tcl
	$(call SYNTHESIZE_UNITS,$(TOWER_NAME),$(UNIT_AREA_KIT),constraints/tpg_tower.sdc,$(TOWER_RTL),,,$@)

$(UNIT_AREA_DIR)/flat/$(TOWER_NAME).v: $(TOWER_RTL) $(TOWER_DESIGN) constraints/tpg_tower.sdc tools/synth.tcl \
                                   flow/common/$(UNIT_AREA_KIT).tcl
	$(call SYNTHESIZE,$(TOWER_NAME),$(UNIT_AREA_KIT),constraints/tpg_tower.sdc,$(TOWER_RTL),,,$@)

$(UNIT_AREA_DIR)/$(TOP_NAME).v: $(TOP_RTL) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl tools/unit_area.tcl \
                             flow/common/$(UNIT_AREA_KIT).tcl $(TOWER_VIEWS)
	$(call SYNTHESIZE_UNITS,$(TOP_NAME),$(UNIT_AREA_KIT),constraints/hcal_tpg.sdc,$(TOP_RTL),$(TOWER_NAME),$(TOWER_VIEWS),$@)

$(UNIT_AREA_DIR)/flat/$(TOP_NAME).v: $(TOP_RTL) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl flow/common/$(UNIT_AREA_KIT).tcl \
                                  $(TOWER_VIEWS)
	$(call SYNTHESIZE,$(TOP_NAME),$(UNIT_AREA_KIT),constraints/hcal_tpg.sdc,$(TOP_RTL),$(TOWER_NAME),$(TOWER_VIEWS),$@)

# Sum the cells of each unit over its instances
$(UNIT_AREA_DIR)/%.tsv: $(UNIT_AREA_DIR)/%.v $(UNIT_AREA_DIR)/flat/%.v tools/unit_area.tcl
	$(call UNIT_TABLE,$*,$(UNIT_AREA_KIT),$<,$(word 2,$^),$(unit_sources.$*),$(unit_boxes.$*),$(unit_libs.$*),$@)
