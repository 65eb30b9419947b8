# Top layout picture

source [file join [file dirname [info script]] .. flow hcal_tpg settings.tcl]
set stage [setting IMAGE_STAGE 7_resize]
set view [setting IMAGE_VIEW placement]
set image [setting IMAGE_FILE [file join $paths(build) ${stage}_$view.png]]

# Read the views and the layout
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) { read_lef $lef }
read_lef $paths(tower_lef)
read_def [file join $paths(build) $stage.def]

# Hide the grid but in its own view
set options {}
if {$view ne "grid"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

# Route again for the congestion map, with the layout flow's layer settings
if {$view eq "congestion"} {
    set_routing_layers -signal $layers(signal)
    source [file join $root flow hcal_tpg route_layers.tcl]
    global_route -allow_congestion
    lappend options -display_option {{Heat Maps/Routing Congestion} true}
}

# Draw the die, or the part that IMAGE_AREA gives in um
set area [setting IMAGE_AREA ""]
if {$area ne ""} { lappend options -area $area }
save_image -resolution [setting IMAGE_RESOLUTION 2.5] {*}$options $image
puts "$top_name: drew $image"
