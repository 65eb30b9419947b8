# Tool commands of the flow

# synthesize(top, kit, constraints, sources, black boxes, extra Liberty, netlist)
SYNTH_EFFORT ?= high
SYNTHESIZE = mkdir -p $(dir $(7)) && \
	SYNTH_TOP=$(1) SYNTH_KIT=flow/common/$(2).tcl SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
	SYNTH_BLACKBOX="$(5)" SYNTH_EXTRA_LIBS="$(6)" SYNTH_DEFINES="$(DEFINES)" SYNTH_OUT=$(7) SYNTH_REPORTS=$(basename $(7)) \
	SYNTH_THREADS=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn tools/synth.tcl 2>&1 | tee $(basename $(7)).log

# The same synthesis with every module kept, for the cells of each unit
SYNTHESIZE_UNITS = $(subst tools/synth.tcl,tools/unit_area.tcl,$(call SYNTHESIZE,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))

# unit table(top, kit, unit netlist, flat netlist, sources, black boxes,
#            extra Liberty, table)
UNIT_TABLE = UNITS_TOP=$(1) UNITS_KIT=flow/common/$(2).tcl UNITS_NETLIST=$(3) UNITS_REPORT=$(basename $(3))/cells.txt \
	UNITS_FLAT_REPORT=$(basename $(4))/cells.txt UNITS_FILES="$(5)" UNITS_BLACKBOX="$(6)" \
	UNITS_EXTRA_LIBS="$(7)" UNITS_DEFINES="$(DEFINES)" UNITS_OUT=$(8) tclsh tools/unit_area.tcl table 2>&1 | tee $(basename $(8))_table.log

# Place and route: takes OpenROAD's options and one script. The stages from
# the clock tree on read the tool's own settings from PNR_SETTINGS.
PNR = laypnr
PNR_SETTINGS = tools/pnr_settings.tcl

# Simulation
SIM = poppy sim

# equivalence(top, kit, sources, netlist, synthesis stages, folder, clocks,
#             held inputs as name=value, outputs left out, black boxes)
EQUIV_BUDGET ?= 1800
EQUIVALENCE = EQUIV_TOP=$(1) EQUIV_KIT=flow/common/$(2).tcl EQUIV_FILES="$(3)" EQUIV_NETLIST=$(4) \
	EQUIV_STAGES=$(5) EQUIV_DIR=$(6) EQUIV_CLOCKS="$(7)" EQUIV_CONSTANTS="$(8)" EQUIV_REMOVE="$(9)" \
	EQUIV_BLACKBOX="$(10)" EQUIV_DEFINES="$(DEFINES)" EQUIV_THREADS=$(NUM_CORES) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	tclsh tools/equiv.tcl 2>&1 | tee $(6).log

# netlist equivalence(top, kit, reference netlist, netlist, folder, clocks,
#                     held inputs as name=value, extra Liberty)
EQUIV_NETLISTS_THREADS ?= 4
EQUIVALENCE_NETLISTS = EQUIV_TOP=$(1) EQUIV_KIT=flow/common/$(2).tcl EQUIV_GOLDEN=$(3) EQUIV_NETLIST=$(4) \
	EQUIV_DIR=$(5) EQUIV_CLOCKS="$(6)" EQUIV_CONSTANTS="$(7)" EQUIV_EXTRA_LIBS="$(8)" \
	EQUIV_THREADS=$(EQUIV_NETLISTS_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	tclsh tools/equiv_netlists.tcl 2>&1 | tee $(5).log

# Fail where one of the tools is missing
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: gatesyn, laypnr, poppy and eqcheck found"
