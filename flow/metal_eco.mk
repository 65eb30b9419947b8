# Metal-only ECO on release 1.3's rebuilt layouts

.PHONY: eco-tower eco-top eco-layout eco-base-tower eco-tower-db
eco-base-tower: $(TOWER)/11_finish.base_ok
eco-tower-db: $(TOWER)/12_metal_eco.odb
eco-tower: $(TOWER)/12_metal_eco.gds
eco-top: $(TOP_BUILD)/12_metal_eco.gds
eco-layout: eco-tower eco-top

# Partition ECO on its rebuilt final database, once that equals the release's
$(TOWER)/12_metal_eco.odb: flow/tpg_tower/12_metal_eco.tcl flow/common/metal_eco.tcl $(TOWER)/11_finish.odb \
                           $(TOWER)/11_finish.base_ok $(TOWER_COMMON) $(PNR_SETTINGS)
	$(call TOWER_STAGE,12_metal_eco)
	$(call ECO_TOWER_MODES)

# Time the partition's ECO in each mode. The flow's scripts take a stage as
# behind the clock tree by its name, so each session reads the ECO database
# through a link named as release 1.3's final stage.
define ECO_TOWER_MODES
	@mkdir -p $(TOWER)/eco_work
	ln -sf ../12_metal_eco.odb $(TOWER)/eco_work/11_finish.odb
	for mode in func shift; do \
	  $(TOWER_ENV) RESULTS_DIR=$(TOWER)/eco_work REPORT_STAGE=11_finish REPORT_MODE=$$mode \
	    $(PNR) -exit flow/common/report_modes.tcl 2>&1 | tee $(TOWER)/logs/12_metal_eco_$$mode.log || exit 1; \
	  cp $(TOWER)/eco_work/11_finish_$${mode}_endpoints.tsv $(TOWER)/12_metal_eco_$${mode}_endpoints.tsv; \
	done
endef

$(TOWER)/12_metal_eco.def $(TOWER)/12_metal_eco.v: $(TOWER)/12_metal_eco.odb ;

$(TOWER)/12_metal_eco.gds: $(TOWER)/12_metal_eco.def flow/common/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd output=$@ -rd tech_file=$(GDS_KIT)/sg13g2.lyt \
	  -rd layer_map=$(GDS_KIT)/sg13g2.map -rd lef_files="$(TOWER_LEFS)" -rd gds_files="$(TOWER_CELL_GDS)" \
	  -r flow/common/merge_gds.py 2>&1 | tee $(TOWER)/logs/12_metal_eco_gds.log

# Top ECO on its rebuilt final database, then its timing in each mode,
# through a link as in the partition
$(TOP_BUILD)/12_metal_eco.odb: $(TOP_FLOW)/metal_eco.tcl flow/common/metal_eco.tcl $(TOP_SETTINGS) \
                               $(TOP_BUILD)/11_finish.odb $(TOP_BUILD)/11_finish.base_ok
	$(call top_stage,metal_eco,12_metal_eco)
	@mkdir -p $(TOP_BUILD)/eco_work
	ln -sf ../12_metal_eco.odb $(TOP_BUILD)/eco_work/11_finish.odb
	for mode in func shift; do \
	  TOP_BUILD=$(TOP_BUILD)/eco_work SIGNOFF_MODE=$$mode REPORT_STAGE=11_finish $(PNR) -exit $(TOP_FLOW)/report.tcl 2>&1 \
	    | tee $(TOP_BUILD)/12_metal_eco_$$mode.log || exit 1; \
	  cp $(TOP_BUILD)/eco_work/11_finish_$${mode}_endpoints.tsv $(TOP_BUILD)/12_metal_eco_$${mode}_endpoints.tsv; \
	done

$(TOP_BUILD)/12_metal_eco.def $(TOP_BUILD)/12_metal_eco.v: $(TOP_BUILD)/12_metal_eco.odb ;

# Stream the top with the partition's ECO layout
TOP_ECO_GDS := $(filter-out $(TOWER_GDS),$(TOP_GDS)) $(TOWER)/12_metal_eco.gds
$(TOP_BUILD)/12_metal_eco.gds: $(TOP_BUILD)/12_metal_eco.def flow/common/merge_gds.py $(TOWER)/12_metal_eco.gds
	$(KLAYOUT) -zz -rd def_file=$< -rd output=$@ -rd tech_file=$(TOP_KIT)/sg13g2.lyt \
	    -rd layer_map=$(TOP_KIT)/sg13g2.map -rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_ECO_GDS)" \
	    -r flow/common/merge_gds.py 2>&1 | tee $(TOP_BUILD)/12_metal_eco_gds.log
