# Tests

BUILD ?= build
TOWER ?= $(BUILD)/$(TOWER_NAME)
TOWER_PLACED ?= 7_resize
TOP_NETLIST ?= $(BUILD)/synth/$(TOP_NAME).v

chain_count = $(shell sed -n 's/.*\<$(1) *= *\([0-9]*\);.*/\1/p' rtl/tpg_pkg.sv)

FOUR_STATE_DIR ?= $(BUILD)/four_state/run
FOUR_STATE_DESIGN ?= $(TOP_DESIGN)
FOUR_STATE_REPLACE ?=

SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift
SCAN_TOWER_NETLIST ?= $(TOWER)/$(TOWER_PLACED).v
SCAN_TOWER_LOG ?= $(TOWER)/logs/5_stitch.log
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/$(FINAL).v
SCAN_TOP_LOG ?= $(TOP_BUILD)/6_place.log

.PHONY: tests four-state scan-shift scan-shift-tower scan-shift-top

tests: four-state scan-shift

# Top RTL from X through its resets. FOUR_STATE_REPLACE names edited copies
# that stand in for the design files of the same name.
four-state:
	SIM=$(TEST_SIM) FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) tests/four_state/run.sh $(FOUR_STATE_DIR) $(FOUR_STATE_REPLACE)

# Shift through every chain of each level's stitched netlist
scan-shift: scan-shift-tower scan-shift-top

scan-shift-tower: $(SCAN_TOWER_NETLIST)
	SIM=$(TEST_SIM) tests/scan_shift/run.sh $< $(TOWER_NAME) $(call chain_count,TOWER_CHAINS) \
	  $(SCAN_SHIFT_DIR)/$(TOWER_NAME) $(SCAN_TOWER_LOG)

# The top's chains run through the partitions, whose netlist and stitch log
# come too. The rule names no prerequisite, because one would start the layout
# flows. A missing file fails the test instead.
scan-shift-top:
	SIM=$(TEST_SIM) tests/scan_shift/run.sh $(SCAN_TOP_NETLIST) $(TOP_NAME) $(call chain_count,TOP_CHAINS) \
	  $(SCAN_SHIFT_DIR)/$(TOP_NAME) "$(SCAN_TOP_LOG)" $(SCAN_TOWER_NETLIST) "$(SCAN_TOWER_LOG)"

# Load, capture and unload every chain of each level's final netlist. The
# top's chains run through the partitions, whose netlist comes too. As for
# the top's shift, no rule builds the netlists.
CAPTURE_DIR ?= $(BUILD)/scan_capture
CAPTURE_TOWER_NETLIST ?= $(TOWER)/$(FINAL).v
CAPTURE_TOP_NETLIST ?= $(TOP_BUILD)/$(FINAL).v

.PHONY: scan-capture scan-capture-tower scan-capture-top
scan-capture: scan-capture-tower scan-capture-top

scan-capture-tower:
	SIM=$(TEST_SIM) tests/scan_shift/capture.sh $(CAPTURE_TOWER_NETLIST) $(TOWER_NAME) $(call chain_count,TOWER_CHAINS) \
	  $(CAPTURE_DIR)/$(TOWER_NAME)

scan-capture-top:
	SIM=$(TEST_SIM) tests/scan_shift/capture.sh $(CAPTURE_TOP_NETLIST) $(TOP_NAME) $(call chain_count,TOP_CHAINS) \
	  $(CAPTURE_DIR)/$(TOP_NAME) $(CAPTURE_TOWER_NETLIST)

# Proof that the crossing of a four-cycle frame is never valid, which the
# reasons of two surviving partition mutants rest on
FORMAL_DIR ?= $(BUILD)/formal
.PHONY: frame-proof
frame-proof: tests/formal/frame_lemma.sby tests/formal/frame_lemma.sv rtl/tpg_frame.sv
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f -d $(abspath $(FORMAL_DIR))/frame_lemma frame_lemma.sby
	@grep -q 'DONE (PASS' $(FORMAL_DIR)/frame_lemma/logfile.txt
