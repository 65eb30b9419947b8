# Flat timing and hand-off parasitics

FLAT_DIR := $(BUILD)/flat
SPEF_CORNERS := slow typ fast

# Hand-off parasitics of each level's final layout, one corner a session
SPEF_FILES := $(foreach corner,$(SPEF_CORNERS),$(TOWER)/$(FINAL)_$(corner).spef $(TOP_BUILD)/$(FINAL)_$(corner).spef)

.PHONY: spef
spef: $(SPEF_FILES)

$(TOWER)/$(FINAL)_%.spef: $(TOWER)/$(FINAL).odb flow/common/write_spef.tcl flow/common/$(PLATFORM).tcl
	@mkdir -p $(FLAT_DIR)
	PLATFORM=$(PLATFORM) RESULTS_DIR=$(TOWER) SPEF_STAGE=$(FINAL) SPEF_CORNER=$* \
	  $(PNR) -exit flow/common/write_spef.tcl 2>&1 | tee $(FLAT_DIR)/spef_$(TOWER_NAME)_$*.log

$(TOP_BUILD)/$(FINAL)_%.spef: $(TOP_BUILD)/$(FINAL).odb flow/common/write_spef.tcl flow/common/$(PLATFORM).tcl
	@mkdir -p $(FLAT_DIR)
	PLATFORM=$(PLATFORM) RESULTS_DIR=$(TOP_BUILD) SPEF_STAGE=$(FINAL) SPEF_CORNER=$* \
	  $(PNR) -exit flow/common/write_spef.tcl 2>&1 | tee $(FLAT_DIR)/spef_$(TOP_NAME)_$*.log

# Inputs of the flat sessions. A % in a parasitics file name stands for the
# corner.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/$(FINAL).v
FLAT_TOWER_NETLIST ?= $(TOWER)/$(FINAL).v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/$(FINAL)_%.spef
FLAT_TOWER_SPEF ?= $(TOWER)/$(FINAL)_%.spef
FLAT_SDC ?= constraints/hcal_tpg.sdc
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_SESSION_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOWER_NETLIST) $(subst %,$(1),$(FLAT_TOP_SPEF) $(FLAT_TOWER_SPEF)) \
                      $(FLAT_SDC) scripts/flat_timing.tcl flow/common/$(PLATFORM).tcl

# Time one mode at one corner, with mode and corner in shell variables. A
# session that runs past the time limit is stopped and fails.
FLAT_TIME_LIMIT ?= 900
FLAT_RUN = rm -f $(FLAT_DIR)/$${mode}_$$corner.row; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ROW=$(FLAT_DIR)/$${mode}_$$corner.row \
	FLAT_TOP_NAME=$(TOP_NAME) FLAT_TOWER_NAME=$(TOWER_NAME) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOWER_NETLIST=$(FLAT_TOWER_NETLIST) FLAT_SDC=$(FLAT_SDC) \
	FLAT_TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) FLAT_TOWER_SPEF=$(subst %,$$corner,$(FLAT_TOWER_SPEF)) \
	timeout $(FLAT_TIME_LIMIT) $(PNR) -exit scripts/flat_timing.tcl

# One session alone, such as flat-func_slow
FLAT_TARGETS := $(addprefix flat-,$(FLAT_SESSIONS))
.PHONY: $(FLAT_TARGETS)
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval flat-$(mode)_$(corner): $(call FLAT_SESSION_INPUTS,$(corner)))))
$(FLAT_TARGETS):
	@mkdir -p $(FLAT_DIR)
	session=$(@:flat-%=%); mode=$${session%_*}; corner=$${session#*_}; \
	$(FLAT_RUN) 2>&1 | tee $(FLAT_DIR)/$$session.log

# Every session, two at a time, each into its log, then the summary. A
# session without a row or with a fault fails the target.
FLAT_COLUMNS := "%-6s %-6s %8s %8s %8s %8s %9s %13s %13s %8s %8s %8s %6s %s\n"
.PHONY: flat-timing
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(call FLAT_SESSION_INPUTS,$(corner)))
	@mkdir -p $(FLAT_DIR)
	@started=$$(date +%s); \
	for session in $(FLAT_SESSIONS); do \
	  while [ $$(jobs -pr | wc -l) -ge 2 ]; do wait -n; done; \
	  echo "flat-timing: $$session started, log in $(FLAT_DIR)/$$session.log"; \
	  ( mode=$${session%_*}; corner=$${session#*_}; $(FLAT_RUN) > $(FLAT_DIR)/$$session.log 2>&1; \
	    echo "flat-timing: $$session ended with $$?" ) & \
	done; \
	wait; \
	{ echo "Flat timing of $(TOP_NAME): slack, insertion, skew and spread in ns"; echo; \
	  printf $(FLAT_COLUMNS) mode corner setup hold boundary boundary failing partition other-side boundary core-ro clk_ro time status; \
	  printf $(FLAT_COLUMNS) "" "" "" "" setup hold setup/hold insertion insertion skew skew spread "(s)" ""; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -s $(FLAT_DIR)/$$session.row ]; then \
	      printf $(FLAT_COLUMNS) $$(cat $(FLAT_DIR)/$$session.row); \
	    else \
	      printf $(FLAT_COLUMNS) $$(echo $$session | tr _ ' ') - - - - - - - - - - - no-result; \
	    fi; \
	  done; } > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	grep -h "^flat_timing: [a-z]*_[a-z]*: " $(addprefix $(FLAT_DIR)/,$(addsuffix .log,$(FLAT_SESSIONS))) || true; \
	echo "flat-timing: $(words $(FLAT_SESSIONS)) sessions in $$(( $$(date +%s) - started )) s"; \
	if awk 'NR > 4 && $$NF != "PASS" { bad = 1 } END { exit bad }' $(FLAT_DIR)/summary.txt; then \
	  echo "flat-timing: PASS"; \
	else \
	  echo "flat-timing: FAIL"; exit 1; \
	fi

# Flat timing on the sign-off runs' own parasitics of both levels, which
# carry each corner's RC. The links give them the sessions' corner names.
SIGNOFF_SPEF_DIR := $(FLAT_DIR)/signoff_spef
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C
.PHONY: flat-timing-signoff
flat-timing-signoff:
	@mkdir -p $(SIGNOFF_SPEF_DIR)
	for level in $(TOWER_NAME) $(TOP_NAME); do \
	  for corner in $(FLAT_CORNERS); do \
	    case $$corner in slow) name=$(signoff_corner_slow) ;; typ) name=$(signoff_corner_typ) ;; \
	                     fast) name=$(signoff_corner_fast) ;; esac; \
	    test -f $(REPORTS)/$$level/parasitics/$$name.spef || \
	      { echo "flat-timing: no sign-off parasitics $$level $$name"; exit 1; }; \
	    ln -sf $(abspath $(REPORTS))/$$level/parasitics/$$name.spef $(SIGNOFF_SPEF_DIR)/$${level}_$$corner.spef; \
	  done; \
	done
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_SPEF=$(SIGNOFF_SPEF_DIR)/$(TOP_NAME)_%.spef \
	  FLAT_TOWER_SPEF=$(SIGNOFF_SPEF_DIR)/$(TOWER_NAME)_%.spef
