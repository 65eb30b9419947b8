# Spare cells against the committed listings

BUILD ?= build
SPARES_DIR ?= $(BUILD)/spares
SPARES_LISTINGS ?= signoff/spares
SPARES_TOWER_LEFS ?= $(TOWER_LEFS)
SPARES_TOP_LEFS ?= $(TOP_LEFS)

# Least share of the standard-cell area that spares and ties take
SPARES_SHARE_MIN ?= 0.01
# Largest share of the standard-cell area that spares and ties take
SPARES_SHARE_MAX ?= 0.02
# Largest distance in um from a partition's logic cell to a spare of each kind
SPARES_TOWER_BOUND ?= 270
# Largest distance in um from a top's logic cell to a spare of each kind
SPARES_TOP_BOUND ?= 500

# Check one layout: $(call SPARES_CHECK,DEF,listing,LEFs,bound,table)
SPARES_CHECK = python3 scripts/check_spares.py $(1) $(2) $(foreach lef,$(3),--lef $(lef)) --bound $(4) \
	--budget $(SPARES_SHARE_MIN) $(SPARES_SHARE_MAX) --out $(5)

SPARES_TOWER_DEF ?= $(TOWER)/11_finish.def
SPARES_TOP_DEF ?= $(TOP_BUILD)/11_finish.def
SPARES_PLACED_DEF ?= $(TOWER)/$(TOWER_PLACED).def

# Run both levels before failing, so that one fault does not hide the other
.PHONY: spares spares-placed spares-listing
spares:
	@mkdir -p $(SPARES_DIR)
	@failed=""; \
	$(call SPARES_CHECK,$(SPARES_TOWER_DEF),$(SPARES_LISTINGS)/$(TOWER_NAME).tsv,$(SPARES_TOWER_LEFS),$(SPARES_TOWER_BOUND),$(SPARES_DIR)/$(TOWER_NAME).txt) \
	  || failed="$$failed $(TOWER_NAME)"; \
	$(call SPARES_CHECK,$(SPARES_TOP_DEF),$(SPARES_LISTINGS)/$(TOP_NAME).tsv,$(SPARES_TOP_LEFS),$(SPARES_TOP_BOUND),$(SPARES_DIR)/$(TOP_NAME).txt) \
	  || failed="$$failed $(TOP_NAME)"; \
	if [ -n "$$failed" ]; then echo "spares: FAIL on$$failed"; exit 1; fi; \
	echo "spares: PASS on $(TOWER_NAME) and $(TOP_NAME)"

spares-placed:
	@mkdir -p $(SPARES_DIR)
	$(call SPARES_CHECK,$(SPARES_PLACED_DEF),$(SPARES_LISTINGS)/$(TOWER_NAME).tsv,$(SPARES_TOWER_LEFS),$(SPARES_TOWER_BOUND),$(SPARES_DIR)/$(TOWER_NAME)_placed.txt)

# Take the build's listings into the release
spares-listing:
	@mkdir -p $(SPARES_LISTINGS)
	cp $(TOWER)/spares.tsv $(SPARES_LISTINGS)/$(TOWER_NAME).tsv
	cp $(TOP_BUILD)/spares.tsv $(SPARES_LISTINGS)/$(TOP_NAME).tsv
