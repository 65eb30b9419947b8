# Clock tree slew of the final layouts

BUILD ?= build
ifndef PNR
include tools/tools.mk
endif

CLOCK_SLEW_DIR ?= $(BUILD)/clock_slew
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_CORNERS ?= slow typ fast
CLOCK_SLEW_TOWER_SDC ?= constraints/tpg_tower.sdc
CLOCK_SLEW_TOP_SDC ?= constraints/hcal_tpg.sdc
CLOCK_SLEW_TIME_LIMIT ?= 600

.PHONY: clock-slew clock-slew-tower clock-slew-top
clock-slew-tower: CLOCK_SLEW_LEVELS := $(TOWER_NAME)
clock-slew-top: CLOCK_SLEW_LEVELS := $(TOP_NAME)
clock-slew: CLOCK_SLEW_LEVELS := $(TOWER_NAME) $(TOP_NAME)

# Final database of each level, and the partition's timing views that the
# top reads, with a % for the corner
CLOCK_SLEW_TOWER_DB ?= $(TOWER)/$(FINAL).odb
CLOCK_SLEW_TOP_DB ?= $(TOP_BUILD)/$(FINAL).odb
CLOCK_SLEW_TOWER_VIEWS ?= $(VIEWS_TOWER)/$(TOWER_NAME)_%.lib

# Run one session at a time, each into its log, then write the summary. A
# session that ends badly or leaves no passing row fails the target.
CLOCK_SLEW_COLUMNS := "%-10s %-6s %-6s %6s %7s %7s %7s %5s %5s %-9s %s\n"
clock-slew clock-slew-tower clock-slew-top:
	@mkdir -p $(CLOCK_SLEW_DIR)
	@started=$$(date +%s); sessions=""; failed=""; \
	for level in $(CLOCK_SLEW_LEVELS); do \
	  case $$level in \
	    $(TOWER_NAME)) sdc=$(CLOCK_SLEW_TOWER_SDC); db=$(CLOCK_SLEW_TOWER_DB); views= ;; \
	    $(TOP_NAME)) sdc=$(CLOCK_SLEW_TOP_SDC); db=$(CLOCK_SLEW_TOP_DB); views=$(CLOCK_SLEW_TOWER_VIEWS) ;; \
	  esac; \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    for corner in $(CLOCK_SLEW_CORNERS); do \
	      session=$${level}_$${mode}_$$corner; sessions="$$sessions $$session"; \
	      rm -f $(CLOCK_SLEW_DIR)/$$session.row; \
	      echo "clock-slew: $$session started, log in $(CLOCK_SLEW_DIR)/$$session.log"; \
	      CLOCK_SLEW_LEVEL=$$level CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_DB=$$db \
	      CLOCK_SLEW_VIEWS=$$views CLOCK_SLEW_PARASITICS=$(REPORTS)/$$level/parasitics \
	      CLOCK_SLEW_SDC=$$sdc CLOCK_SLEW_ROW=$(CLOCK_SLEW_DIR)/$$session.row \
	        timeout $(CLOCK_SLEW_TIME_LIMIT) $(PNR) -threads 4 -exit scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$$session.log 2>&1; \
	      status=$$?; \
	      grep -h -e "^clock_slew: .* limit of" -e "^clock_slew: .*: worst" $(CLOCK_SLEW_DIR)/$$session.log; \
	      echo "clock-slew: $$session ended with $$status"; \
	      [ $$status -eq 0 ] || failed="$$failed $$session"; \
	    done; \
	  done; \
	done; \
	{ echo "Clock tree slew of the final layouts in $(BUILD): late slew in ns, worst and 99th percentile"; echo; \
	  printf $(CLOCK_SLEW_COLUMNS) level mode corner pins worst p99 limit over "time" status "worst pin"; \
	  for session in $$sessions; do \
	    if [ -s $(CLOCK_SLEW_DIR)/$$session.row ]; then \
	      printf $(CLOCK_SLEW_COLUMNS) $$(cat $(CLOCK_SLEW_DIR)/$$session.row); \
	    else \
	      level=$${session%_*_*}; rest=$${session#$${level}_}; \
	      printf $(CLOCK_SLEW_COLUMNS) $$level $${rest%_*} $${rest#*_} - - - - - - no-result -; \
	    fi; \
	  done; } > $(CLOCK_SLEW_DIR)/summary.txt; \
	cat $(CLOCK_SLEW_DIR)/summary.txt; \
	for session in $$sessions; do grep -h "^clock_slew: $$session: " $(CLOCK_SLEW_DIR)/$$session.log; done; \
	echo "clock-slew: $$(echo $$sessions | wc -w) sessions in $$(( $$(date +%s) - started )) s"; \
	if [ -z "$$failed" ] && awk 'NR > 3 && $$10 != "PASS" { bad = 1 } END { exit bad }' $(CLOCK_SLEW_DIR)/summary.txt; then \
	  echo "clock-slew: PASS"; \
	else \
	  echo "clock-slew: FAIL$${failed:+, sessions that ended badly:$$failed}"; exit 1; \
	fi
