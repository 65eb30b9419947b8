# Top layout stages

PNR ?= openroad
OPENROAD ?= openroad

TOP_FLOW := flow/hcal_tpg
TOP_NAME ?= hcal_tpg
TOWER_NAME ?= tpg_tower
TOP_BUILD ?= build/$(TOP_NAME)
TOP_NETLIST ?= build/synth/$(TOP_NAME).v
TOP_SDC ?= constraints/hcal_tpg.sdc
TOWER_LEF ?= build/$(TOWER_NAME)/views/$(TOWER_NAME).lef
TOWER_LIB ?= build/$(TOWER_NAME)/views/$(TOWER_NAME)_slow.lib
TOP_FINISH_FROM ?= 10_eco
export TOP_NAME TOWER_NAME TOP_BUILD TOP_NETLIST TOP_SDC TOWER_LEF TOWER_LIB TOP_FINISH_FROM

TOP_SETTINGS := $(TOP_FLOW)/settings.tcl flow/common/ihp-sg13g2.tcl flow/common/parasitics.tcl flow/common/extract.tcl flow/common/clock.tcl flow/common/repair.tcl

# Run one stage script on the stage before it: $(call top_stage,script,stage)
define top_stage
	@echo "hcal_tpg: $(2)"
	set -o pipefail; $(PNR) -exit $(TOP_FLOW)/$(1).tcl 2>&1 | tee $(TOP_BUILD)/$(2).log
endef

$(TOP_BUILD)/1_floorplan.odb: $(TOP_FLOW)/floorplan.tcl $(TOP_SETTINGS) flow/common/scan.tcl $(TOP_NETLIST) $(TOP_SDC) $(TOWER_LEF) $(TOWER_LIB)
	@mkdir -p $(TOP_BUILD)
	$(call top_stage,floorplan,1_floorplan)

$(TOP_BUILD)/2_macros.odb: $(TOP_FLOW)/macros.tcl $(TOP_BUILD)/1_floorplan.odb
	$(call top_stage,macros,2_macros)

$(TOP_BUILD)/3_pins.odb: $(TOP_FLOW)/pins.tcl $(TOP_BUILD)/2_macros.odb flow/common/pinout.tcl \
                      $(filter %/$(TOP_NAME).pins,$(FROZEN_PINS))
	$(call top_stage,pins,3_pins)

$(TOP_BUILD)/4_pdn.odb: $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/3_pins.odb
	$(call top_stage,pdn,4_pdn)

$(TOP_BUILD)/5_raw_bus.odb: $(TOP_FLOW)/raw_bus.tcl $(TOP_BUILD)/4_pdn.odb
	$(call top_stage,raw_bus,5_raw_bus)

$(TOP_BUILD)/6_place.odb: $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl $(TOP_BUILD)/5_raw_bus.odb
	$(call top_stage,place,6_place)

# Spare cells on the legal placement
$(TOP_BUILD)/6_spares.odb: $(TOP_FLOW)/spares.tcl flow/common/spares.tcl $(TOP_FLOW)/settings.tcl $(TOP_BUILD)/6_place.odb
	$(call top_stage,spares,6_spares)

# Repair, then timing in each mode
$(TOP_BUILD)/7_resize.odb: $(TOP_FLOW)/resize.tcl $(TOP_FLOW)/report.tcl flow/common/checks.tcl $(TOP_BUILD)/6_spares.odb
	$(call top_stage,resize,7_resize)
	$(call top_report,7_resize)

$(TOP_BUILD)/8_groute.odb: $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_BUILD)/7_resize.odb
	$(call top_stage,groute,8_groute)

# Clock trees with setup and hold repair at both corners, then timing in
# each mode
PNR_SETTINGS ?=
export PNR_SETTINGS
# The tree and later stages time the partitions at every corner, so they need
# each corner's view
$(TOP_BUILD)/9_cts.odb: $(TOP_FLOW)/cts.tcl $(TOP_SETTINGS) $(TOP_FLOW)/report.tcl flow/common/checks.tcl $(PNR_SETTINGS) \
                        $(TOP_BUILD)/7_resize.odb $(TOWER_VIEW_FILES)
	$(call top_stage,cts,9_cts)
	$(call top_report,9_cts)

# Partition diodes, global route, hold repair, antenna diodes, detailed route
# and fill, which fails on any overflow or router violation
$(TOP_BUILD)/10_route.odb: $(TOP_FLOW)/route.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_SETTINGS) $(TOP_BUILD)/9_cts.odb
	$(call top_stage,route,10_route)

# Balance of the core and readout trees on the extracted routed layout
$(TOP_BUILD)/10_eco.odb: $(TOP_FLOW)/eco.tcl $(TOP_SETTINGS) $(TOP_BUILD)/10_route.odb
	$(call top_stage,eco,10_eco)

# Antenna diodes where OpenROAD's checker, which sign-off runs, finds a rule
# broken after the ECO, then the same check again, which must pass. The
# derivative's top finishes from this stage, the 12-channel top from the ECO.
ANTENNA_CHECK = ANTENNA_DEF=$(TOP_BUILD)/$(1).def ANTENNA_REPORT=$(TOP_BUILD)/$(1)_antenna.rpt \
	ANTENNA_PINS=$(TOP_BUILD)/$(2) $(3) $(OPENROAD) -no_init -exit $(TOP_FLOW)/antenna_check.tcl 2>&1 \
	| tee $(TOP_BUILD)/$(1)_antenna.log
$(TOP_BUILD)/10_antenna.odb: $(TOP_FLOW)/antenna.tcl $(TOP_FLOW)/antenna_check.tcl $(TOP_BUILD)/10_eco.odb
	$(call ANTENNA_CHECK,10_eco,10_antenna_pins.txt,)
	$(call top_stage,antenna,10_antenna)
	$(call ANTENNA_CHECK,10_antenna,10_antenna_left.txt,ANTENNA_FAIL=1)

# Final database and netlist, then their timing in each mode
$(TOP_BUILD)/11_finish.odb: $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/report.tcl $(TOP_BUILD)/$(TOP_FINISH_FROM).odb
	$(call top_stage,finish,11_finish)
	$(call top_report,11_finish)
$(TOP_BUILD)/11_finish.v: $(TOP_BUILD)/11_finish.odb ;

# Stream the final DEF with the layouts of the cells, the history SRAMs and
# the finished partition
KLAYOUT ?= klayout
TOP_KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM ?= RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOWER_GDS ?= $(TOWER)/11_finish.gds
TOP_LEFS := $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
            $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef $(TOWER_LEF)
TOP_GDS := $(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds $(TOWER_GDS)
$(TOP_BUILD)/11_finish.gds: $(TOP_BUILD)/11_finish.def flow/common/merge_gds.py $(TOWER_GDS)
	$(KLAYOUT) -zz -rd def_file=$< -rd output=$@ -rd tech_file=$(TOP_KIT)/sg13g2.lyt \
	    -rd layer_map=$(TOP_KIT)/sg13g2.map -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS)" \
	    -r flow/common/merge_gds.py 2>&1 | tee $(TOP_BUILD)/11_finish_gds.log

$(TOP_BUILD)/%.def: $(TOP_BUILD)/%.odb ;

# Time a saved stage in each mode: $(call top_report,stage)
define top_report
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode REPORT_STAGE=$(1) $(PNR) -exit $(TOP_FLOW)/report.tcl 2>&1 \
	        | tee $(TOP_BUILD)/$(1)_$$mode.log || exit 1; \
	done
endef

.PHONY: top-floorplan top-place top-groute top-images top-images-routed top-check top-report top-cts top-route \
        top-finish
top-floorplan: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/7_resize.odb
top-groute: $(TOP_BUILD)/8_groute.odb
top-cts: $(TOP_BUILD)/9_cts.odb
top-route: $(TOP_BUILD)/10_route.odb
top-finish: $(TOP_BUILD)/11_finish.gds
top-report: $(TOP_BUILD)/7_resize.odb
	$(call top_report,7_resize)

# Pictures of the placed top: cells, grid and global-route congestion
top-images: $(TOP_BUILD)/7_resize.odb
	for view in placement grid congestion; do \
	    QT_QPA_PLATFORM=offscreen IMAGE_STAGE=7_resize IMAGE_VIEW=$$view \
	        $(OPENROAD) -no_init -threads 4 -exit scripts/top_image.tcl || exit 1; \
	done

# Picture of the routed top, without the grid
top-images-routed: $(TOP_BUILD)/11_finish.def
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=11_finish IMAGE_VIEW=routing IMAGE_RESOLUTION=5 \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/top_image.tcl

# Hold the placed top to its floorplan targets
top-check: $(TOP_BUILD)/7_resize.odb
	$(PNR) -exit scripts/top_check.tcl
