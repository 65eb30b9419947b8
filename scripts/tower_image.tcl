# Partition layout picture

source flow/common/$::env(PLATFORM).tcl
set stage $::env(IMAGE_STAGE)
set image $::env(RESULTS_DIR)/$stage.png
if {[info exists ::env(IMAGE_FILE)]} {
    set image $::env(IMAGE_FILE)
}

# Read the views and the layout
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# Draw the cells and the SRAMs without the grid
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "$::env(DESIGN_NAME): drew $image"
