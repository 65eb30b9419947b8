# Second metal-only ECO on release 1.4's rebuilt layouts

.PHONY: eco2-tower eco2-top eco2-layout eco2-tower-db eco2-base-tower
eco2-base-tower: $(TOWER)/12_metal_eco.base_ok
eco2-tower-db: $(TOWER)/13_metal_eco2.odb
eco2-tower: $(TOWER)/13_metal_eco2.gds
eco2-top: $(TOP_BUILD)/13_metal_eco2.gds
eco2-layout: eco2-tower eco2-top

# Partition ECO on its rebuilt release 1.4 database, once that equals the
# release's, then its timing in each mode through a link named as release
# 1.3's final stage
$(TOWER)/13_metal_eco2.odb: flow/tpg_tower/13_metal_eco2.tcl flow/common/metal_eco2.tcl flow/common/metal_eco.tcl \
                            $(TOWER)/12_metal_eco.odb $(TOWER)/12_metal_eco.base_ok $(TOWER_COMMON) $(PNR_SETTINGS)
	$(call TOWER_STAGE,13_metal_eco2)
	@mkdir -p $(TOWER)/eco2_work
	ln -sf ../13_metal_eco2.odb $(TOWER)/eco2_work/11_finish.odb
	for mode in func shift; do \
	  $(TOWER_ENV) RESULTS_DIR=$(TOWER)/eco2_work REPORT_STAGE=11_finish REPORT_MODE=$$mode \
	    $(PNR) -exit flow/common/report_modes.tcl 2>&1 | tee $(TOWER)/logs/13_metal_eco2_$$mode.log || exit 1; \
	  cp $(TOWER)/eco2_work/11_finish_$${mode}_endpoints.tsv $(TOWER)/13_metal_eco2_$${mode}_endpoints.tsv; \
	done

$(TOWER)/13_metal_eco2.def $(TOWER)/13_metal_eco2.v: $(TOWER)/13_metal_eco2.odb ;

$(TOWER)/13_metal_eco2.gds: $(TOWER)/13_metal_eco2.def flow/common/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd output=$@ -rd tech_file=$(GDS_KIT)/sg13g2.lyt \
	  -rd layer_map=$(GDS_KIT)/sg13g2.map -rd lef_files="$(TOWER_LEFS)" -rd gds_files="$(TOWER_CELL_GDS)" \
	  -r flow/common/merge_gds.py 2>&1 | tee $(TOWER)/logs/13_metal_eco2_gds.log

# Top ECO on its rebuilt release 1.4 database, then its timing in each mode
$(TOP_BUILD)/13_metal_eco2.odb: $(TOP_FLOW)/metal_eco2.tcl flow/common/metal_eco2.tcl flow/common/metal_eco.tcl \
                                $(TOP_SETTINGS) $(TOP_BUILD)/12_metal_eco.odb $(TOP_BUILD)/12_metal_eco.base_ok
	$(call top_stage,metal_eco2,13_metal_eco2)
	@mkdir -p $(TOP_BUILD)/eco2_work
	ln -sf ../13_metal_eco2.odb $(TOP_BUILD)/eco2_work/11_finish.odb
	for mode in func shift; do \
	  TOP_BUILD=$(TOP_BUILD)/eco2_work SIGNOFF_MODE=$$mode REPORT_STAGE=11_finish $(PNR) -exit $(TOP_FLOW)/report.tcl 2>&1 \
	    | tee $(TOP_BUILD)/13_metal_eco2_$$mode.log || exit 1; \
	  cp $(TOP_BUILD)/eco2_work/11_finish_$${mode}_endpoints.tsv $(TOP_BUILD)/13_metal_eco2_$${mode}_endpoints.tsv; \
	done

$(TOP_BUILD)/13_metal_eco2.def $(TOP_BUILD)/13_metal_eco2.v: $(TOP_BUILD)/13_metal_eco2.odb ;

# Stream the top with the partition's second ECO layout alone
TOP_ECO2_GDS := $(filter-out $(TOWER_GDS),$(TOP_GDS)) $(TOWER)/13_metal_eco2.gds
$(TOP_BUILD)/13_metal_eco2.gds: $(TOP_BUILD)/13_metal_eco2.def flow/common/merge_gds.py $(TOWER)/13_metal_eco2.gds
	$(KLAYOUT) -zz -rd def_file=$< -rd output=$@ -rd tech_file=$(TOP_KIT)/sg13g2.lyt \
	    -rd layer_map=$(TOP_KIT)/sg13g2.map -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_ECO2_GDS)" \
	    -r flow/common/merge_gds.py 2>&1 | tee $(TOP_BUILD)/13_metal_eco2_gds.log
