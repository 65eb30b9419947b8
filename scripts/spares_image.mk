# Picture of the placed partition with its spare cells

SPARES_IMAGE_WIDTH ?= 2400

# The DEF is named in the recipe and not as a prerequisite, because make would
# otherwise rerun the layout wherever a flow script is newer than the DEF.
.PHONY: images-spares
images-spares:
	$(KLAYOUT) -zz -rd def_file=$(TOWER)/$(TOWER_PLACED).def -rd lef_files="$(TOWER_LEFS)" \
	  -rd output=$(TOWER)/$(TOWER_PLACED)_spares.png -rd image_width=$(SPARES_IMAGE_WIDTH) \
	  -r scripts/spares_image.py
