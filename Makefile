# HCAL trigger primitive generator

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk

PLATFORM ?= ihp-sg13g2
NUM_CORES ?= 8

# Configuration: the 12-channel block, or with CONFIG=d4 the 16-channel
# derivative, which sets four depth channels and its own cell names through
# its design files' defines. Each has its own build folder, and sign-off
# keeps its reports in build/signoff/NAME.
CONFIG ?= d3
ifeq ($(CONFIG),d4)
TOP_NAME := hcal_tpg_d4
TOWER_NAME := tpg_tower_d4
TOP_DESIGN := designs/hcal_tpg_d4.json
BUILD := build/d4
DEFINES := TPG_DEPTHS=4 TPG_DERIVATIVE=1
FROZEN_PINS := signoff/pinout/tpg_tower_d4.pins signoff/pinout/hcal_tpg_d4.pins
VIEW_NAMES_CHECK := yes
TOP_FINISH_FROM := 10_antenna
else ifeq ($(CONFIG),d3)
TOP_NAME := hcal_tpg
TOWER_NAME := tpg_tower
TOP_DESIGN := design.json
BUILD := build
DEFINES :=
FROZEN_PINS := signoff/pinout/tpg_tower.pins signoff/pinout/hcal_tpg.pins
VIEW_NAMES_CHECK := no
TOP_FINISH_FROM := 10_antenna
else
$(error CONFIG is d3 or d4, not $(CONFIG))
endif
TOWER_DESIGN := designs/$(TOWER_NAME).json
REPORTS := build/signoff
export CONFIG

# Final stage of both levels, which sign-off and the own checks judge.
# Releases 1.3 to 1.5 and their metal-only ECOs build from commit 0dbfc2e.
FINAL := 11_finish
ifeq ($(origin ECO),command line)
$(error ECO=$(ECO) selects a release before 2.0; build releases 1.3 to 1.5 on a checkout of commit 0dbfc2e)
endif

# Sources as the design files list them; the sky130 reference takes its own
# kit's wrappers in place of the IHP ones
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL := $(call design_files,$(TOP_DESIGN))
TOWER_RTL := $(call design_files,$(TOWER_DESIGN))
SKY130_RTL := $(subst rtl/ihp/,rtl/sky130/,$(TOP_RTL))

SYNTH_DIR := $(BUILD)/synth
TOWER := $(BUILD)/$(TOWER_NAME)

# Liberty views of the placed partition for the top's synthesis, once they exist
TOWER_VIEWS ?=

# Placed and repaired partition, which checks and the early sign-off read
TOWER_PLACED := 7_resize

# Finished partition, whose views the top's layout reads
TOWER_FINAL := 11_finish

# Partition views for the top's layout
TOWER_VIEW_DIR := $(TOWER)/views
TOWER_VIEW_STAGE ?= $(TOWER_FINAL)
TOWER_LEF := $(TOWER_VIEW_DIR)/$(TOWER_NAME).lef
TOWER_LIB := $(TOWER_VIEW_DIR)/$(TOWER_NAME)_slow.lib

# Top layout, on the partition's views
TOP_BUILD := $(BUILD)/$(TOP_NAME)
TOP_NETLIST := $(SYNTH_DIR)/$(TOP_NAME).v

# Input of the top's early sign-off: its placed and repaired DEF
TOP_EARLY ?= $(TOP_BUILD)/7_resize.def

SIGNOFF_RUN = signoff run -j $(NUM_CORES)
KLAYOUT ?= klayout

# The derivative's steps in CI
.PHONY: ci-steps-d4 bench-quick
.PHONY: all synth-tower synth-top synth-ref floorplan-tower place-tower groute-tower report-tower equiv-tower views-tower \
        images-tower images-groute-tower \
        early early-tower early-top check-floorplan bench bench-tower bench-top mutants mutants-tower mutants-top ci ci-steps \
        cts-tower route-tower finish-tower floorplan-top place-top cts-top route-top finish-top signoff clean

all: place-tower synth-top

# Synthesis
synth-tower: $(SYNTH_DIR)/$(TOWER_NAME).v
synth-top: $(SYNTH_DIR)/$(TOP_NAME).v
synth-ref: $(SYNTH_DIR)/$(TOP_NAME)_sky130.v

$(SYNTH_DIR)/$(TOWER_NAME).v: $(TOWER_RTL) $(TOWER_DESIGN) constraints/tpg_tower.sdc tools/synth.tcl flow/common/ihp-sg13g2.tcl
	$(call SYNTHESIZE,$(TOWER_NAME),ihp-sg13g2,constraints/tpg_tower.sdc,$(TOWER_RTL),,,$@)

$(SYNTH_DIR)/$(TOP_NAME).v: $(TOP_RTL) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl flow/common/ihp-sg13g2.tcl $(TOWER_VIEWS)
	$(call SYNTHESIZE,$(TOP_NAME),ihp-sg13g2,constraints/hcal_tpg.sdc,$(TOP_RTL),$(TOWER_NAME),$(TOWER_VIEWS),$@)

$(SYNTH_DIR)/$(TOP_NAME)_sky130.v: $(SKY130_RTL) $(TOP_DESIGN) constraints/hcal_tpg.sdc tools/synth.tcl flow/common/sky130hd.tcl
	$(call SYNTHESIZE,$(TOP_NAME),sky130hd,constraints/hcal_tpg.sdc,$(SKY130_RTL),,,$@)

# Tower partition through placement and repair. Each stage starts from the
# database of the one before and runs again when any of its inputs changes.
TOWER_ENV := DESIGN_NAME=$(TOWER_NAME) PLATFORM=$(PLATFORM) RESULTS_DIR=$(TOWER) NUM_CORES=$(NUM_CORES) \
             SDC_FILE=constraints/tpg_tower.sdc SYNTH_NETLIST_FILES=$(SYNTH_DIR)/$(TOWER_NAME).v \
             PNR_SETTINGS=$(PNR_SETTINGS) FLOW_DIR=flow/tpg_tower
TOWER_COMMON := flow/common/stage.tcl flow/common/checks.tcl flow/common/$(PLATFORM).tcl \
                flow/common/parasitics.tcl flow/common/extract.tcl flow/common/clock.tcl flow/common/repair.tcl \
                flow/tpg_tower/config.tcl constraints/tpg_tower.sdc

floorplan-tower: $(TOWER)/4_power.odb
place-tower: $(TOWER)/$(TOWER_PLACED).odb

$(TOWER)/1_floorplan.odb: $(SYNTH_DIR)/$(TOWER_NAME).v flow/common/tracks.tcl
$(TOWER)/2_pins.odb: $(TOWER)/1_floorplan.odb flow/common/pinout.tcl $(filter %/$(TOWER_NAME).pins,$(FROZEN_PINS))
$(TOWER)/3_scan.odb: $(TOWER)/2_pins.odb flow/common/scan.tcl
$(TOWER)/4_power.odb: $(TOWER)/3_scan.odb
$(TOWER)/5_stitch.odb: $(TOWER)/4_power.odb flow/common/scan.tcl
$(TOWER)/6_place.odb: $(TOWER)/5_stitch.odb
$(TOWER)/6_spares.odb: $(TOWER)/6_place.odb flow/common/spares.tcl

# Run one stage script: $(call TOWER_STAGE,stage)
define TOWER_STAGE
	@mkdir -p $(TOWER)/logs
	@echo "== $(TOWER_NAME) $(1)"
	$(TOWER_ENV) $(PNR) -exit flow/tpg_tower/$(1).tcl 2>&1 | tee $(TOWER)/logs/$(1).log
endef

$(TOWER)/%.odb: flow/tpg_tower/%.tcl $(TOWER_COMMON)
	$(call TOWER_STAGE,$*)

# Repair after placement, then its timing in each mode
$(TOWER)/7_resize.odb: flow/tpg_tower/7_resize.tcl $(TOWER)/6_spares.odb $(TOWER_COMMON) flow/common/report_modes.tcl
	@mkdir -p $(TOWER)/logs
	@echo "== $(TOWER_NAME) 7_resize"
	$(TOWER_ENV) $(PNR) -exit $< 2>&1 | tee $(TOWER)/logs/7_resize.log
	$(call REPORT_MODES,7_resize)

# Global route of the repaired partition, which fails on any overflow
groute-tower: $(TOWER)/8_groute.odb
$(TOWER)/8_groute.odb: $(TOWER)/7_resize.odb

# Clock tree with setup and hold repair at both corners, then its timing in
# each mode
cts-tower: $(TOWER)/9_cts.odb
$(TOWER)/9_cts.odb: flow/tpg_tower/9_cts.tcl $(TOWER)/7_resize.odb $(TOWER_COMMON) $(PNR_SETTINGS) \
                    flow/common/report_modes.tcl
	$(call TOWER_STAGE,9_cts)
	$(call REPORT_MODES,9_cts)

# Global route, antenna diodes, detailed route and fill, which fails on any
# overflow or router violation
route-tower: $(TOWER)/10_route.odb
$(TOWER)/10_route.odb: $(TOWER)/9_cts.odb $(PNR_SETTINGS)

# Setup and hold repair on the extracted wires, and the routes that it
# touched, which fails on any router violation
$(TOWER)/10_eco.odb: $(TOWER)/10_route.odb $(PNR_SETTINGS)

# Final database, netlist, GDS and views
finish-tower: $(TOWER)/11_finish.gds views-tower
$(TOWER)/11_finish.odb: flow/tpg_tower/11_finish.tcl $(TOWER)/10_eco.odb $(TOWER_COMMON) flow/common/report_modes.tcl
	$(call TOWER_STAGE,11_finish)
	$(call REPORT_MODES,11_finish)

# Stream the final DEF with the cells' and SRAMs' layouts
GDS_KIT := $(FLOW_HOME)/platforms/$(PLATFORM)
TOWER_LEFS := $(GDS_KIT)/lef/sg13g2_tech.lef $(GDS_KIT)/lef/sg13g2_stdcell.lef \
              $(GDS_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TOWER_CELL_GDS := $(GDS_KIT)/gds/sg13g2_stdcell.gds $(GDS_KIT)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
$(TOWER)/11_finish.gds: $(TOWER)/11_finish.def flow/common/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd output=$@ -rd tech_file=$(GDS_KIT)/sg13g2.lyt \
	  -rd layer_map=$(GDS_KIT)/sg13g2.map -rd lef_files="$(TOWER_LEFS)" -rd gds_files="$(TOWER_CELL_GDS)" \
	  -r flow/common/merge_gds.py 2>&1 | tee $(TOWER)/logs/11_finish_gds.log

$(TOWER)/%.def: $(TOWER)/%.odb ;
$(TOWER)/6_place.v $(TOWER)/7_resize.v $(TOWER)/11_finish.v: $(TOWER)/%.v: $(TOWER)/%.odb ;

# Timing of a saved stage in each mode
define REPORT_MODES
	for mode in func shift; do \
	  $(TOWER_ENV) REPORT_STAGE=$(1) REPORT_MODE=$$mode \
	    $(PNR) -exit flow/common/report_modes.tcl 2>&1 | tee $(TOWER)/logs/$(1)_$$mode.log || exit 1; \
	done
endef

TOWER_REPORT_STAGE ?= $(TOWER_PLACED)
report-tower: $(TOWER)/$(TOWER_REPORT_STAGE).odb flow/common/report_modes.tcl
	$(call REPORT_MODES,$(TOWER_REPORT_STAGE))

# Picture of the placed partition
images-tower: $(TOWER)/$(TOWER_PLACED).def scripts/tower_image.tcl
	QT_QPA_PLATFORM=offscreen $(TOWER_ENV) IMAGE_STAGE=$(TOWER_PLACED) \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/tower_image.tcl

# Congestion map of the repaired partition, from OpenROAD's own global route
# of its DEF with the flow's layer adjustments
images-groute-tower: $(TOWER)/$(TOWER_PLACED).def flow/tpg_tower/congestion_image.tcl flow/tpg_tower/config.tcl
	QT_QPA_PLATFORM=offscreen $(TOWER_ENV) IMAGE_STAGE=$(TOWER_PLACED) \
	  $(OPENROAD) -no_init -threads 4 -exit flow/tpg_tower/congestion_image.tcl

# Floorplan and scan targets on the placed partition
check-floorplan: $(TOWER)/$(TOWER_PLACED).odb
	$(TOWER_ENV) CHECK_DB=$< $(PNR) -exit scripts/check_floorplan.tcl 2>&1 | tee $(TOWER)/logs/check_floorplan.log

# Placed, scan-stitched partition against its RTL, in the functional mode
TOWER_EQUIV_NETLIST ?= $(TOWER)/$(TOWER_PLACED).v
equiv-tower: $(TOWER_EQUIV_NETLIST) $(SYNTH_DIR)/$(TOWER_NAME).v $(TOWER_RTL) tools/equiv.tcl
	$(call EQUIVALENCE,$(TOWER_NAME),$(PLATFORM),$(TOWER_RTL),$(TOWER_EQUIV_NETLIST),$(SYNTH_DIR)/$(TOWER_NAME)/stages,$(TOWER)/equiv,clk_core,scan_en=0,scan_out)

# Abstract and one timing view per corner, each corner in a session of its own
TOWER_VIEW_FILES := $(TOWER_LEF) $(foreach corner,slow typ fast,$(TOWER_VIEW_DIR)/$(TOWER_NAME)_$(corner).lib)
views-tower: $(TOWER_VIEW_FILES)

$(TOWER_VIEW_DIR)/$(TOWER_NAME).sdc: constraints/tpg_tower.sdc
	@mkdir -p $(TOWER_VIEW_DIR)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(TOWER_LEF): $(TOWER)/$(TOWER_VIEW_STAGE).odb flow/common/abstract.tcl
	$(TOWER_ENV) VIEW_STAGE=$(TOWER_VIEW_STAGE) $(PNR) -exit flow/common/abstract.tcl 2>&1 | tee $(TOWER)/logs/views_lef.log

$(TOWER_VIEW_DIR)/$(TOWER_NAME)_%.lib: $(TOWER)/$(TOWER_VIEW_STAGE).odb $(TOWER_VIEW_DIR)/$(TOWER_NAME).sdc \
                                   flow/common/timing_view.tcl flow/common/$(PLATFORM).tcl
	$(TOWER_ENV) VIEW_STAGE=$(TOWER_VIEW_STAGE) VIEW_CORNER=$* VIEW_SDC=$(TOWER_VIEW_DIR)/$(TOWER_NAME).sdc \
	  $(PNR) -exit flow/common/timing_view.tcl 2>&1 | tee $(TOWER)/logs/views_$*.log

# Constraints and taps before routing
early: early-tower early-top

early-tower: $(TOWER)/$(TOWER_PLACED).def
	$(SIGNOFF_RUN) signoff/$(TOWER_NAME).toml --early $<

# The top's configuration reads the partition's hand-off views
early-top: $(TOP_EARLY) handoff-views-tower
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --early $(TOP_EARLY)

# The top's early sign-off on its synthesized netlist, where CI does not
# place the top
.PHONY: early-top-synth
early-top-synth: $(SYNTH_DIR)/$(TOP_NAME).v handoff-views-tower
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --early $<

# Lock, design files, testbench and its coverage of each level. The top's
# testbench must be there: a missing one fails.
bench: bench-tower bench-top

bench-tower:
	$(SIGNOFF_RUN) signoff/$(TOWER_NAME).toml --only lock,design,bench,coverage

bench-top:
	@test -f tb/hcal_tpg_tb.sv || { echo "bench: tb/hcal_tpg_tb.sv is missing"; exit 1; }
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --only lock,design,bench,coverage

# Mutants of each level; a survivor gets a better test
mutants: mutants-tower mutants-top

mutants-tower:
	$(SIGNOFF_RUN) signoff/$(TOWER_NAME).toml --only mutants --out $(BUILD)/signoff/$(TOWER_NAME).mutants

mutants-top:
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --only mutants --out $(BUILD)/signoff/$(TOP_NAME).mutants

# Checks of every landing, in order, stopping at the first failure
CI_STEPS := bench-tower bench-top mutants-tower mutants-top synth-tower synth-top place-tower groute-tower views-tower \
            equiv-tower equiv-capture-tower early-tower top-place top-check early-top check-floorplan spares-placed \
            four-state scan-shift-tower synth-ref port-map frame-proof \
            scan-capture-tower retention-tower scan-exit-resets-tower scan-enable-arrival-tower
CI_MAKE = $(MAKE) --no-print-directory NUM_CORES=8

# Checks of the derivative in every landing: its synthesis, its placed
# partition against the floorplan targets, and its bench. They run beside the
# 12-channel steps on four cores of their own.
CI_D4_STEPS := synth-tower place-tower check-floorplan spares-placed early-tower equiv-tower synth-top early-top-synth \
               bench-quick
CI_D4_MAKE = $(MAKE) --no-print-directory CONFIG=d4 NUM_CORES=4

ci:
	@mkdir -p build
	@( for step in $(CI_D4_STEPS); do \
	    echo "== ci d4: $$step"; \
	    $(CI_D4_MAKE) $$step || { echo "== ci d4: $$step failed"; exit 1; }; \
	  done ) > build/ci_d4.log 2>&1 & d4=$$!; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  $(CI_MAKE) $$step || { echo "== ci: $$step failed"; wait $$d4; exit 1; }; \
	done; \
	wait $$d4; status=$$?; cat build/ci_d4.log; \
	if [ $$status -ne 0 ]; then echo "== ci: derivative failed"; exit 1; fi
	@echo "== ci: passed"

ci-steps:
	@echo $(CI_STEPS)

ci-steps-d4:
	@echo $(CI_D4_STEPS)

# The bench of the top alone, without coverage
bench-quick:
	$(SIGNOFF_RUN) signoff/$(TOP_NAME).toml --only lock,design,bench --out $(BUILD)/signoff/$(TOP_NAME).bench

# Top layout stages, where the top's flow has them
-include flow/hcal_tpg/hcal_tpg.mk

# Port checks
include scripts/port_map.mk

# Own simulations: four-state after reset, scan shift and capture
include tests/tests.mk
floorplan-top: top-floorplan
place-top: top-place
cts-top: top-cts
route-top: top-route
finish-top: top-finish

# Sign-off command on each routed level, into build/signoff/NAME. A release
# run gives SIGNOFF_RECORD=--record, so that runs/signoff.csv takes its
# figures from that run itself.
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_RECORD ?=
.PHONY: signoff-tower signoff-top
signoff-tower:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) signoff/$(TOWER_NAME).toml

signoff-top:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) signoff/$(TOP_NAME).toml

# Both levels from their sources to GDS, the sign-off command on each, and
# the own checks, with a summary in build/signoff_all
signoff:
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) scripts/signoff.sh

# The same for the 16-channel derivative
.PHONY: signoff-d4
signoff-d4:
	$(MAKE) CONFIG=d4 signoff

clean:
	rm -rf $(SYNTH_DIR) $(TOWER) $(BUILD)/signoff $(REPORTS)/$(TOWER_NAME) $(REPORTS)/$(TOP_NAME)
include tests/stream/stream.mk
include scripts/flat_timing.mk
include scripts/targets.mk
include scripts/equiv_chain.mk
include scripts/clock_slew.mk
include scripts/cell_classes.mk

# Flow against sign-off on the 50 worst setup and hold endpoints of each
# level. Every level is compared before the target fails, and each writes a
# list of its endpoints over the bound, which MISSES gathers for sign-off.
.PHONY: correlation
correlation:
	@mkdir -p $(BUILD)/correlation
	@rm -f $(BUILD)/correlation/*.misses $(MISSES)
	status=0; \
	for level in $(TOWER_NAME) $(TOP_NAME); do \
	  python3 scripts/correlation.py $(BUILD)/$$level/$(FINAL)_func_endpoints.tsv $(REPORTS)/$$level/timing/func \
	    --level $$level --table $(BUILD)/correlation/$$level.tsv --misses $(BUILD)/correlation/$$level.misses || status=1; \
	  $(if $(MISSES),[[ ! -f $(BUILD)/correlation/$$level.misses ]] || cat $(BUILD)/correlation/$$level.misses >> $(MISSES);) \
	done; \
	exit $$status
include scripts/views.mk
include scripts/power_classes.mk
include scripts/pinout.mk
include scripts/unit_area.mk
include scripts/spares.mk
include scripts/spares_image.mk
include scripts/reset_tree.mk
include scripts/hold_cells.mk

# Scan checks of the final layouts
include scripts/scan_enable_arrival.mk
include scripts/scan_exit_resets.mk
include tests/retention/retention.mk
-include scripts/rtl_proof.mk
-include scripts/scan_mode_arrival.mk
