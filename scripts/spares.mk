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

# Spares after the metal-only ECO, with the ECO's record of the spares it used
SPARES_ECO_STAGE ?= 12_metal_eco

.PHONY: spares-eco
spares-eco:
	@mkdir -p $(SPARES_DIR)
	@failed=""; \
	$(call SPARES_CHECK,$(TOWER)/$(SPARES_ECO_STAGE).def,$(SPARES_LISTINGS)/$(TOWER_NAME).tsv,$(SPARES_TOWER_LEFS),$(SPARES_TOWER_BOUND),$(SPARES_DIR)/$(TOWER_NAME)_eco.txt) \
	  --eco-record $(TOWER)/$(SPARES_ECO_STAGE)_spares.tsv || failed="$$failed $(TOWER_NAME)"; \
	$(call SPARES_CHECK,$(TOP_BUILD)/$(SPARES_ECO_STAGE).def,$(SPARES_LISTINGS)/$(TOP_NAME).tsv,$(SPARES_TOP_LEFS),$(SPARES_TOP_BOUND),$(SPARES_DIR)/$(TOP_NAME)_eco.txt) \
	  --eco-record $(TOP_BUILD)/$(SPARES_ECO_STAGE)_spares.tsv || failed="$$failed $(TOP_NAME)"; \
	if [ -n "$$failed" ]; then echo "spares-eco: FAIL on$$failed"; exit 1; fi; \
	echo "spares-eco: PASS on $(TOWER_NAME) and $(TOP_NAME)"

# Spares after the second metal-only ECO. Release 1.4 used no spare, so the
# layout is held to release 1.3's listing and the ECO's record, and then to
# the listing after the ECO, which the first check writes where it is missing.
SPARES_ECO2_STAGE ?= 13_metal_eco2
SPARES_ECO2_LISTINGS ?= $(SPARES_LISTINGS)
SPARES_ECO2_WRITE ?=

# Check one level: $(call SPARES_ECO2_CHECK,level folder,level,LEFs,bound)
SPARES_ECO2_CHECK = $(call SPARES_CHECK,$(1)/$(SPARES_ECO2_STAGE).def,$(SPARES_LISTINGS)/$(2).tsv,$(3),$(4),$(SPARES_DIR)/$(2)_eco2.txt) \
	--eco-record $(1)/$(SPARES_ECO2_STAGE)_spares.tsv --eco-stage $(SPARES_ECO2_STAGE) \
	--eco-listing $(SPARES_ECO2_LISTINGS)/$(2)_eco2.tsv $(SPARES_ECO2_WRITE) && \
	$(call SPARES_CHECK,$(1)/$(SPARES_ECO2_STAGE).def,$(SPARES_ECO2_LISTINGS)/$(2)_eco2.tsv,$(3),$(4),$(SPARES_DIR)/$(2)_eco2_listing.txt)

.PHONY: spares-eco2 spares-listing-eco2
spares-eco2:
	@mkdir -p $(SPARES_DIR)
	@failed=""; \
	$(call SPARES_ECO2_CHECK,$(TOWER),$(TOWER_NAME),$(SPARES_TOWER_LEFS),$(SPARES_TOWER_BOUND)) || failed="$$failed $(TOWER_NAME)"; \
	$(call SPARES_ECO2_CHECK,$(TOP_BUILD),$(TOP_NAME),$(SPARES_TOP_LEFS),$(SPARES_TOP_BOUND)) || failed="$$failed $(TOP_NAME)"; \
	if [ -n "$$failed" ]; then echo "spares-eco2: FAIL on$$failed"; exit 1; fi; \
	echo "spares-eco2: PASS on $(TOWER_NAME) and $(TOP_NAME)"

# Write both listings after the second ECO again, over the committed ones
spares-listing-eco2:
	@$(MAKE) --no-print-directory spares-eco2 SPARES_ECO2_WRITE=--write-listing
