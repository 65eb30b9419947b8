# Hand-off views of both levels

VIEWS_BUILD ?= $(BUILD)

VIEWS_DIR ?= $(or $(VIEWS_DIR_$(CONFIG)),$(BUILD)/views)
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_ENV := PLATFORM=$(PLATFORM) NUM_CORES=4
VIEWS_KIT := flow/common/$(PLATFORM).tcl

VIEWS_TOWER := $(VIEWS_DIR)/$(TOWER_NAME)
VIEWS_TOP := $(VIEWS_DIR)/$(TOP_NAME)
VIEWS_TOWER_DB := $(VIEWS_BUILD)/$(TOWER_NAME)/$(FINAL).odb
VIEWS_TOP_DB := $(VIEWS_BUILD)/$(TOP_NAME)/$(FINAL).odb

# Partition timing views, with % for the corner
VIEWS_TOWER_LIBS := $(VIEWS_TOWER)/$(TOWER_NAME)_%.lib

# Files of one level: $(call level_views,folder,name)
level_views = $(1)/$(2).def $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_pg.v \
              $(foreach corner,$(VIEWS_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(1)/$(2)_$(mode).sdc)
VIEWS_FILES := $(call level_views,$(VIEWS_TOWER),$(TOWER_NAME)) $(call level_views,$(VIEWS_TOP),$(TOP_NAME))

# Stamp named by the stage and build folder that the views come from. Every
# view depends on it, so views that another stage or build left in the folder
# are all written again, and the stamp of this source is the only one there.
VIEWS_SOURCE := $(VIEWS_DIR)/source/$(FINAL)$(subst /,_,$(abspath $(VIEWS_BUILD)))
$(VIEWS_SOURCE):
	@rm -rf $(VIEWS_DIR)/source
	@mkdir -p $(dir $@)
	echo "$(FINAL) $(abspath $(VIEWS_BUILD))" > $@

.PHONY: views views-files handoff-views-tower manifest check-views
views: manifest

# The partition's abstract and timing views, which the top's sign-off and
# early sign-off read
handoff-views-tower: $(VIEWS_TOWER)/$(TOWER_NAME).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOWER)/$(TOWER_NAME)_$(corner).lib)

views-files: $(VIEWS_FILES)

# The GDS rows need the layout reader's Python module
MANIFEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
manifest: views-files scripts/manifest.py
	@$(MANIFEST_PYTHON) scripts/manifest.py --root $(VIEWS_DIR) --output $(VIEWS_DIR)/MANIFEST.tsv $(VIEWS_FILES)

# Run one step of the views script: $(call view_step,step,level,database,log,variables)
define view_step
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(2) $(1)"
	$(VIEWS_ENV) VIEW_STEP=$(1) VIEW_LEVEL=$(2) VIEW_DB=$(3) VIEW_DIR=$(VIEWS_DIR)/$(2) VIEW_WORK=$(VIEWS_WORK)/$(2) $(5) \
	  $(PNR) -exit scripts/write_views.tcl 2>&1 | tee $(VIEWS_LOGS)/$(4).log
endef

# Layouts, as the flow streamed them with the SRAMs and partitions merged,
# and the final DEFs
$(VIEWS_TOWER)/$(TOWER_NAME).gds: $(VIEWS_BUILD)/$(TOWER_NAME)/$(FINAL).gds $(VIEWS_SOURCE)
$(VIEWS_TOP)/$(TOP_NAME).gds: $(VIEWS_BUILD)/$(TOP_NAME)/$(FINAL).gds $(VIEWS_SOURCE)
$(VIEWS_TOWER)/$(TOWER_NAME).def: $(VIEWS_BUILD)/$(TOWER_NAME)/$(FINAL).def $(VIEWS_SOURCE)
$(VIEWS_TOP)/$(TOP_NAME).def: $(VIEWS_BUILD)/$(TOP_NAME)/$(FINAL).def $(VIEWS_SOURCE)
$(VIEWS_TOWER)/$(TOWER_NAME).gds $(VIEWS_TOP)/$(TOP_NAME).gds $(VIEWS_TOWER)/$(TOWER_NAME).def $(VIEWS_TOP)/$(TOP_NAME).def:
	@mkdir -p $(dir $@)
	cp $< $@

# Netlists, plain and with supply pins
$(VIEWS_TOWER)/$(TOWER_NAME).v $(VIEWS_TOWER)/$(TOWER_NAME)_pg.v &: $(VIEWS_TOWER_DB) scripts/write_views.tcl $(VIEWS_SOURCE)
	$(call view_step,netlist,$(TOWER_NAME),$<,$(TOWER_NAME)_netlist)

$(VIEWS_TOP)/$(TOP_NAME).v $(VIEWS_TOP)/$(TOP_NAME)_pg.v &: $(VIEWS_TOP_DB) scripts/write_views.tcl $(VIEWS_SOURCE)
	$(call view_step,netlist,$(TOP_NAME),$<,$(TOP_NAME)_netlist)

# Each corner's parasitics from one extraction. At the top the extractor
# reads the partition's hand-off abstract.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOWER)/$(TOWER_NAME)_$(corner).spef) &: $(VIEWS_TOWER_DB) \
        flow/common/write_spef.tcl flow/common/parasitics.tcl flow/common/extract.tcl $(VIEWS_KIT) $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS_TOWER) $(VIEWS_LOGS)
	$(VIEWS_ENV) RESULTS_DIR=$(dir $<) SPEF_STAGE=$(FINAL) SPEF_CORNERS="$(VIEWS_CORNERS)" SPEF_STEM=$(VIEWS_TOWER)/$(TOWER_NAME) \
	  $(PNR) -exit flow/common/write_spef.tcl 2>&1 | tee $(VIEWS_LOGS)/$(TOWER_NAME)_spef.log

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/$(TOP_NAME)_$(corner).spef) &: $(VIEWS_TOP_DB) $(VIEWS_TOWER)/$(TOWER_NAME).lef \
        flow/common/write_spef.tcl flow/common/parasitics.tcl flow/common/extract.tcl $(VIEWS_KIT) $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS_TOP) $(VIEWS_LOGS)
	$(VIEWS_ENV) RESULTS_DIR=$(dir $<) SPEF_STAGE=$(FINAL) SPEF_CORNERS="$(VIEWS_CORNERS)" SPEF_STEM=$(VIEWS_TOP)/$(TOP_NAME) \
	  SPEF_LEFS=$(VIEWS_TOWER)/$(TOWER_NAME).lef $(PNR) -exit flow/common/write_spef.tcl 2>&1 | tee $(VIEWS_LOGS)/$(TOP_NAME)_spef.log

# Partition abstract and timing views by the flow's own scripts. Each
# session gets a folder of its own that links the final database, because
# the scripts write beside it. The link is made again before each session:
# make takes a link's time from the database it points to, so a link to
# another stage's database would look up to date.
tower_session = $(VIEWS_WORK)/$(TOWER_NAME)_$(1)
define link_tower_db
	@mkdir -p $(call tower_session,$(1))/views
	ln -sf $(abspath $(VIEWS_TOWER_DB)) $(call tower_session,$(1))/11_finish.odb
endef

$(VIEWS_TOWER)/$(TOWER_NAME).lef: $(VIEWS_TOWER_DB) flow/common/abstract.tcl $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS_TOWER) $(VIEWS_LOGS)
	$(call link_tower_db,lef)
	$(VIEWS_ENV) DESIGN_NAME=$(TOWER_NAME) RESULTS_DIR=$(call tower_session,lef)/ VIEW_STAGE=11_finish \
	  $(PNR) -exit flow/common/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/$(TOWER_NAME)_lef.log
	cp $(call tower_session,lef)/views/$(TOWER_NAME).lef $@

# Keep the view constraints between runs
.SECONDARY: $(VIEWS_WORK)/$(TOWER_NAME)_view.sdc $(VIEWS_WORK)/$(TOP_NAME)_view.sdc

# Constraints of the timing views, without port drivers
$(VIEWS_WORK)/$(TOWER_NAME)_view.sdc: constraints/tpg_tower.sdc
$(VIEWS_WORK)/$(TOP_NAME)_view.sdc: constraints/hcal_tpg.sdc
$(VIEWS_WORK)/$(TOWER_NAME)_view.sdc $(VIEWS_WORK)/$(TOP_NAME)_view.sdc:
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_TOWER)/$(TOWER_NAME)_%.lib: $(VIEWS_TOWER_DB) $(VIEWS_WORK)/$(TOWER_NAME)_view.sdc flow/common/timing_view.tcl \
                                flow/common/parasitics.tcl flow/tpg_tower/config.tcl $(VIEWS_KIT) $(VIEWS_SOURCE)
	@mkdir -p $(VIEWS_TOWER) $(VIEWS_LOGS)
	$(call link_tower_db,$*)
	$(VIEWS_ENV) DESIGN_NAME=$(TOWER_NAME) FLOW_DIR=flow/tpg_tower RESULTS_DIR=$(call tower_session,$*)/ VIEW_STAGE=11_finish \
	  VIEW_CORNER=$* VIEW_SDC=$(VIEWS_WORK)/$(TOWER_NAME)_view.sdc $(PNR) -exit flow/common/timing_view.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/$(TOWER_NAME)_$*_lib.log
	cp $(call tower_session,$*)/views/$(TOWER_NAME)_$*.lib $@

# Top abstract, blocked on every layer from Metal1 to TopMetal2
$(VIEWS_TOP)/$(TOP_NAME).lef: $(VIEWS_TOP_DB) scripts/write_views.tcl $(VIEWS_SOURCE)
	$(call view_step,lef,$(TOP_NAME),$<,$(TOP_NAME)_lef,VIEW_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2")

# Top timing views, one corner a session, each partition read by its own view
$(VIEWS_TOP)/$(TOP_NAME)_%.lib: $(VIEWS_TOP_DB) $(VIEWS_TOP)/$(TOP_NAME)_%.spef $(VIEWS_TOWER)/$(TOWER_NAME)_%.lib \
                             $(VIEWS_WORK)/$(TOP_NAME)_view.sdc scripts/write_views.tcl $(VIEWS_KIT) $(VIEWS_SOURCE)
	$(call view_step,liberty,$(TOP_NAME),$<,$(TOP_NAME)_$*_lib,VIEW_CORNER=$* VIEW_BLOCK_LIBS=$(VIEWS_TOWER_LIBS) VIEW_SDC=$(VIEWS_WORK)/$(TOP_NAME)_view.sdc)

# Hand-off constraints of each mode, as the timer writes them on the final
# layout, then the reason of each exception from the comments above it
$(VIEWS_TOWER)/$(TOWER_NAME)_%.sdc: $(VIEWS_TOWER_DB) constraints/tpg_tower.sdc scripts/write_views.tcl scripts/handoff_sdc.py $(VIEWS_KIT) \
                                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOWER)/$(TOWER_NAME)_$(corner).spef) $(VIEWS_SOURCE)
	$(call view_step,sdc,$(TOWER_NAME),$<,$(TOWER_NAME)_$*_sdc,VIEW_MODE=$* VIEW_SDC=constraints/tpg_tower.sdc)
	python3 scripts/handoff_sdc.py $(VIEWS_WORK)/$(TOWER_NAME)/$(TOWER_NAME)_$*.raw.sdc $(VIEWS_WORK)/$(TOWER_NAME)/$(TOWER_NAME)_$*.calls.json \
	  $@ --title "$(TOWER_NAME) constraints, mode $*"

$(VIEWS_TOP)/$(TOP_NAME)_%.sdc: $(VIEWS_TOP_DB) constraints/hcal_tpg.sdc scripts/write_views.tcl scripts/handoff_sdc.py $(VIEWS_KIT) \
                             $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/$(TOP_NAME)_$(corner).spef $(VIEWS_TOWER)/$(TOWER_NAME)_$(corner).lib) \
                             $(VIEWS_SOURCE)
	$(call view_step,sdc,$(TOP_NAME),$<,$(TOP_NAME)_$*_sdc,VIEW_MODE=$* VIEW_SDC=constraints/hcal_tpg.sdc VIEW_BLOCK_LIBS=$(VIEWS_TOWER_LIBS))
	python3 scripts/handoff_sdc.py $(VIEWS_WORK)/$(TOP_NAME)/$(TOP_NAME)_$*.raw.sdc $(VIEWS_WORK)/$(TOP_NAME)/$(TOP_NAME)_$*.calls.json \
	  $@ --title "$(TOP_NAME) constraints, mode $*"

# Reload check: each level, mode and corner in a fresh session on the
# hand-off files alone, against sign-off's worst slacks. CHECK_TOWER_LIBS
# can point the top's check at other partition views. The check runs in
# OpenSTA, the timer of sign-off, because the place-and-route tool counts an
# output budget from the early arrival at its reference pin, and read the
# partition's shift-mode setup at the slow corner 92 ps below sign-off.
STA ?= sta
CHECK_TIME_LIMIT ?= 900
CHECK_VIEWS_CORNERS := slow fast
CHECK_TOWER_LIBS ?= $(VIEWS_TOWER_LIBS)
CHECK_SIGNOFF ?= $(REPORTS)
CHECK_ROWS ?= $(VIEWS_DIR)/check_views.tsv
check-views: scripts/check_views.tcl
	@if [ ! -f $(VIEWS_SOURCE) ]; then \
	  echo "check-views: FAIL, $(VIEWS_DIR) holds no views of stage $(FINAL) in $(VIEWS_BUILD); run make views first"; \
	  exit 1; \
	fi
	@mkdir -p $(VIEWS_LOGS)
	@printf "level\tmode\tcorner\tcheck\tsignoff_ns\treload_ns\tdifference_ns\tverdict\n" > $(CHECK_ROWS)
	@failed=0; \
	for level in $(TOWER_NAME) $(TOP_NAME); do \
	  blocks=; [ $$level = $(TOP_NAME) ] && blocks="$(CHECK_TOWER_LIBS)"; \
	  for mode in $(VIEWS_MODES); do \
	    for corner in $(CHECK_VIEWS_CORNERS); do \
	      $(VIEWS_ENV) CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS_DIR)/$$level \
	        CHECK_BLOCK_LIBS="$$blocks" CHECK_REPORT=$(CHECK_SIGNOFF)/$$level/report.json CHECK_ROW=$(CHECK_ROWS) \
	        timeout $(CHECK_TIME_LIMIT) $(STA) -no_init -no_splash -threads 4 -exit scripts/check_views.tcl > $(VIEWS_LOGS)/check_$${level}_$${mode}_$$corner.log 2>&1 \
	        || failed=1; \
	      grep '^check_views: ' $(VIEWS_LOGS)/check_$${level}_$${mode}_$$corner.log \
	        || echo "check_views: $$level $$mode $$corner left no result"; \
	    done; \
	  done; \
	done; \
	if [ $$failed = 0 ] && [ $$(awk 'NR > 1' $(CHECK_ROWS) | wc -l) = 16 ]; then \
	  echo "check-views: PASS"; \
	else \
	  echo "check-views: FAIL"; exit 1; \
	fi

# Names of the hand-off views against the other configurations', so that one
# integration library can hold them all. The others' views and file lists come
# from make called by name, which make -n leaves alone, in an environment
# cleared of this call's overrides. VIEWS_DIR_d3 and VIEWS_DIR_d4 point a
# configuration at other views.
VIEW_NAMES_CONFIGS ?= d3 d4
VIEW_NAMES_KIT ?= $(FLOW_HOME)/platforms/$(PLATFORM) $(PDK_ROOT)/$(PLATFORM)/libs.ref
VIEW_NAMES_FILES := $(filter-out %.sdc %.def,$(VIEWS_FILES))
VIEW_NAMES_OTHERS := $(filter-out $(CONFIG),$(VIEW_NAMES_CONFIGS))

.PHONY: view-names views-list
views-list:
	@echo $(VIEW_NAMES_FILES)

# The other configurations' views are built first where they are missing,
# which lays out those configurations too
VIEW_NAMES_BUILD ?= yes
view-names: scripts/check_view_names.py
	@mkdir -p $(VIEWS_LOGS)
	@if [ "$(VIEW_NAMES_BUILD)" = yes ]; then \
	  for config in $(VIEW_NAMES_OTHERS); do \
	    echo "view-names: views of configuration $$config"; \
	    env -u MAKEFLAGS -u MAKELEVEL -u VIEWS_DIR -u VIEWS_BUILD make --no-print-directory CONFIG=$$config \
	      NUM_CORES=$(NUM_CORES) views > $(VIEWS_LOGS)/views_$$config.log 2>&1 || \
	      { echo "view-names: the views of $$config could not be built, see $(VIEWS_LOGS)/views_$$config.log"; exit 1; }; \
	  done; \
	fi
	python3 scripts/check_view_names.py --kit $(VIEW_NAMES_KIT) --views $(CONFIG) "$(VIEW_NAMES_FILES)" \
	  $(foreach config,$(VIEW_NAMES_OTHERS),--views $(config) \
	    "$$(env -u MAKEFLAGS -u MAKELEVEL -u VIEWS_DIR -u VIEWS_BUILD make -s --no-print-directory CONFIG=$(config) \
	      views-list)") \
	  2>&1 | tee $(VIEWS_LOGS)/view_names.log
