# Pictures of the nets that the metal-only ECO changed

IMAGE_WIDTH ?= 2400
ECO_NETS_DIR ?= $(BUILD)/eco_nets

# eco image(DEF, LEFs, net list, moves, picture)
ECO_IMAGE = $(KLAYOUT) -zz -rd def_file=$(1) -rd lef_files="$(2)" -rd net_list=$(3) -rd moves=$(4) \
	-rd output=$(5) -rd image_width=$(IMAGE_WIDTH) -r scripts/eco_image.py

# The layouts and net lists are named in the recipe and not as prerequisites,
# because make would otherwise rerun the layout or the ECO for a picture.
.PHONY: images-eco
images-eco:
	$(call ECO_IMAGE,$(TOWER)/12_metal_eco.def,$(TOWER_LEFS),$(ECO_NETS_DIR)/$(TOWER_NAME).tsv,$(TOWER)/12_metal_eco_moves.tsv,$(TOWER)/12_metal_eco_nets.png)
	$(call ECO_IMAGE,$(TOP_BUILD)/12_metal_eco.def,$(TOP_LEFS),$(ECO_NETS_DIR)/$(TOP_NAME).tsv,$(TOP_BUILD)/12_metal_eco_moves.tsv,$(TOP_BUILD)/12_metal_eco_nets.png)
