# Pin-out of the hand-off abstracts against their release

BUILD ?= build
PINOUT_VIEWS ?= $(or $(VIEWS_DIR),$(BUILD)/views)
PINOUT_DIR ?= $(BUILD)/pinout
PINOUT_REFERENCE ?= signoff/pinout
PINOUT_LISTINGS ?= $(PINOUT_DIR)/release
PINOUT_RELEASE ?=

# Compare both levels, so that a failure of the first still shows the second
.PHONY: pinout-check pinout-listings
pinout-check: scripts/pinout.py
	@failed=; \
	for level in $(TOWER_NAME) $(TOP_NAME); do \
	  python3 scripts/pinout.py $(PINOUT_VIEWS)/$$level/$$level.lef --output $(PINOUT_DIR)/$$level.pins \
	    --against $(PINOUT_REFERENCE)/$$level.pins || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "pinout-check: FAIL,$$failed"; exit 1; fi; \
	echo "pinout-check: PASS"

# Write the release listings of both levels from the current abstracts. A
# release commits them to PINOUT_REFERENCE.
pinout-listings: scripts/pinout.py
	@test -n "$(PINOUT_RELEASE)" || { echo "pinout-listings: set PINOUT_RELEASE to the release that the listings are for"; exit 1; }
	@for level in $(TOWER_NAME) $(TOP_NAME); do \
	  python3 scripts/pinout.py $(PINOUT_VIEWS)/$$level/$$level.lef --release $(PINOUT_RELEASE) \
	    --output $(PINOUT_LISTINGS)/$$level.pins || exit 1; \
	done
	@echo "pinout-listings: wrote $(PINOUT_LISTINGS)/$(TOWER_NAME).pins and $(PINOUT_LISTINGS)/$(TOP_NAME).pins"
