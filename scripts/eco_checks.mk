# Checks of the clock gates' test enable

# The scan capture test reads the layout of the release that make judges;
# the capture proofs below hold for release 1.4's alone
ECO_CHECKS_DIR ?= $(BUILD)/$(if $(filter 2,$(ECO)),eco2_checks,eco_checks)
ECO_TOWER_NETLIST ?= $(TOWER)/$(if $(filter 2,$(ECO)),13_metal_eco2,12_metal_eco).v
ECO_TOP_NETLIST ?= $(TOP_BUILD)/$(if $(filter 2,$(ECO)),13_metal_eco2,12_metal_eco).v
BASE_TOWER_NETLIST ?= $(TOWER)/11_finish.v
BASE_TOP_NETLIST ?= $(TOP_BUILD)/11_finish.v
ECO_CHECKS_THREADS ?= 4

# The partition's pins for the top's netlist comparison
ECO_CHECKS_TOWER_LIB ?= $(TOWER_LIB)

# Capture holds scan_mode high and scan_en low. The functional checks hold
# both low and the shift test both high, so only these see whether a clock
# gate's test enable is on scan_en.
CAPTURE_HELD := scan_mode=1 scan_en=0

.PHONY: equiv-capture-tower equiv-capture-chain-tower equiv-capture-top equiv-eco-base-tower equiv-eco-base-top \
        scan-capture-tower scan-capture-top

# Fail before any tool runs where an input is missing. No rule builds the
# netlists here, because one would start the layout flows.
define need_files
	@missing=0; for file in $(1); do \
	  [ -f "$$file" ] || { echo "eco-checks: $$file does not exist, so $@ cannot run"; missing=1; }; \
	done; [ $$missing -eq 0 ]
endef

define need_patched_rtl
	@[ -n "$(ECO_SYNTH_DIR)" ] && [ -n "$(strip $(1))" ] || \
	  { echo "eco-checks: scripts/eco_rtl.mk gives no patched RTL, so $@ cannot run"; exit 1; }
endef

# Prove each netlist equal to the patched RTL in capture, with the synthesis
# threads pinned like the proof's
equiv-capture-tower equiv-capture-top: override NUM_CORES := $(ECO_CHECKS_THREADS)

equiv-capture-tower: $(ECO_SYNTH_DIR)/$(TOWER_NAME).v tools/equiv.tcl
	$(call need_patched_rtl,$(ECO_TOWER_RTL))
	$(call need_files,$(ECO_TOWER_NETLIST))
	@mkdir -p $(ECO_CHECKS_DIR)/equiv_capture
	$(call EQUIVALENCE,$(TOWER_NAME),$(PLATFORM),$(ECO_TOWER_RTL),$(ECO_TOWER_NETLIST),$(ECO_SYNTH_DIR)/$(TOWER_NAME)/stages,$(ECO_CHECKS_DIR)/equiv_capture/$(TOWER_NAME),clk_core,$(CAPTURE_HELD),scan_out)

# The routed partition's own proof ends undecided, so this one goes through
# release 1.3's placed partition. A copy of it with every test enable on
# scan_en is proved equal to the patched RTL, then the ECO netlist equal to
# that copy register by register, both in capture.
CAPTURE_PLACED_TOWER_NETLIST ?= $(TOWER)/$(TOWER_PLACED).v
CAPTURE_CHAIN_DIR = $(ECO_CHECKS_DIR)/equiv_capture_chain
equiv-capture-chain-tower: override NUM_CORES := $(ECO_CHECKS_THREADS)
equiv-capture-chain-tower: $(ECO_SYNTH_DIR)/$(TOWER_NAME).v tools/equiv.tcl tools/equiv_netlists.tcl \
                           tests/scan_shift/test_enable_copy.py
	$(call need_patched_rtl,$(ECO_TOWER_RTL))
	$(call need_files,$(CAPTURE_PLACED_TOWER_NETLIST) $(ECO_TOWER_NETLIST))
	python3 tests/scan_shift/test_enable_copy.py $(CAPTURE_PLACED_TOWER_NETLIST) $(CAPTURE_CHAIN_DIR)/$(TOWER_NAME)_placed.v
	$(call EQUIVALENCE,$(TOWER_NAME),$(PLATFORM),$(ECO_TOWER_RTL),$(CAPTURE_CHAIN_DIR)/$(TOWER_NAME)_placed.v,$(ECO_SYNTH_DIR)/$(TOWER_NAME)/stages,$(CAPTURE_CHAIN_DIR)/$(TOWER_NAME)_rtl,clk_core,$(CAPTURE_HELD),scan_out)
	$(call EQUIVALENCE_NETLISTS,$(TOWER_NAME),$(PLATFORM),$(CAPTURE_CHAIN_DIR)/$(TOWER_NAME)_placed.v,$(ECO_TOWER_NETLIST),$(CAPTURE_CHAIN_DIR)/$(TOWER_NAME)_routed,clk_core,$(CAPTURE_HELD))

# The partitions stay black boxes, as in the top's functional proof
equiv-capture-top: $(ECO_SYNTH_DIR)/$(TOP_NAME).v tools/equiv.tcl
	$(call need_patched_rtl,$(ECO_TOP_RTL))
	$(call need_files,$(ECO_TOP_NETLIST))
	@mkdir -p $(ECO_CHECKS_DIR)/equiv_capture
	$(call EQUIVALENCE,$(TOP_NAME),$(PLATFORM),$(ECO_TOP_RTL),$(ECO_TOP_NETLIST),$(ECO_SYNTH_DIR)/$(TOP_NAME)/stages,$(ECO_CHECKS_DIR)/equiv_capture/$(TOP_NAME),$(TOP_CLOCKS),$(CAPTURE_HELD),scan_out,$(TOWER_NAME))

# Prove each ECO netlist equal to its release 1.3 netlist in the functional
# mode, register by register. The top reads the partition's timing view, so
# that each partition is compared at its pins.
equiv-eco-base-tower: tools/equiv_netlists.tcl
	$(call need_files,$(BASE_TOWER_NETLIST) $(ECO_TOWER_NETLIST))
	@mkdir -p $(ECO_CHECKS_DIR)/equiv_eco_base
	$(call EQUIVALENCE_NETLISTS,$(TOWER_NAME),$(PLATFORM),$(BASE_TOWER_NETLIST),$(ECO_TOWER_NETLIST),$(ECO_CHECKS_DIR)/equiv_eco_base/$(TOWER_NAME),clk_core,scan_mode=0 scan_en=0)

equiv-eco-base-top: tools/equiv_netlists.tcl
	$(call need_files,$(BASE_TOP_NETLIST) $(ECO_TOP_NETLIST) $(ECO_CHECKS_TOWER_LIB))
	@mkdir -p $(ECO_CHECKS_DIR)/equiv_eco_base
	$(call EQUIVALENCE_NETLISTS,$(TOP_NAME),$(PLATFORM),$(BASE_TOP_NETLIST),$(ECO_TOP_NETLIST),$(ECO_CHECKS_DIR)/equiv_eco_base/$(TOP_NAME),$(TOP_CLOCKS),scan_mode=0 scan_en=0,$(ECO_CHECKS_TOWER_LIB))

# Load, capture and unload every chain. The top's chains run through the
# partitions, whose ECO netlist comes too.
scan-capture-tower:
	SIM=$(TEST_SIM) tests/scan_shift/capture.sh $(ECO_TOWER_NETLIST) $(TOWER_NAME) $(call chain_count,TOWER_CHAINS) \
	  $(ECO_CHECKS_DIR)/scan_capture/$(TOWER_NAME)

scan-capture-top:
	SIM=$(TEST_SIM) tests/scan_shift/capture.sh $(ECO_TOP_NETLIST) $(TOP_NAME) $(call chain_count,TOP_CHAINS) \
	  $(ECO_CHECKS_DIR)/scan_capture/$(TOP_NAME) $(ECO_TOWER_NETLIST)
