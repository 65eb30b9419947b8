# Pin-out of the hand-off abstracts against release 1.0

BUILD ?= build
PINOUT_VIEWS ?= $(or $(VIEWS_DIR),$(BUILD)/views)
PINOUT_DIR ?= $(BUILD)/pinout
PINOUT_REFERENCE ?= signoff/pinout

# Compare both levels, so that a failure of the first still shows the second
.PHONY: pinout-check
pinout-check: scripts/pinout.py
	@failed=; \
	for level in tpg_tower hcal_tpg; do \
	  python3 scripts/pinout.py $(PINOUT_VIEWS)/$$level/$$level.lef --output $(PINOUT_DIR)/$$level.pins \
	    --against $(PINOUT_REFERENCE)/$$level.pins || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "pinout-check: FAIL,$$failed"; exit 1; fi; \
	echo "pinout-check: PASS"
