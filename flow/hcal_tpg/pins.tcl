# Top pin placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 2_macros
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] - - die_w

# Align sample pins with the partitions' pins
set count 0
foreach tower [towers] {
    set origin_y [um [lindex [$tower getLocation] 1]]
    foreach iterm [$tower getITerms] {
        if {![string match smp_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set pin [lindex [[$iterm getMTerm] getMPins] 0]
            set shape [lindex [$pin getGeometry] 0]
            set layer [[$shape getTechLayer] getName]
            set y [expr {$origin_y + [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]}]
            place_pin -pin_name [$bterm getName] -layer $layer -location [list 0 $y] -force_to_die_boundary
            incr count
        }
    }
}
puts "hcal_tpg: $count sample pins level with the partitions' pins"

# Put each third of the raw-data bus at the mouths of its channel, in and out at the same
# height. Even bits go on Metal3 and odd bits on Metal5, so a pair shares one height.
set channels [channels]
set width [expr {[llength [get_ports raw_in*]] / [llength $channels]}]
set pitch [expr {2 * $grid(y)}]
foreach direction {in out} x [list 0 $die_w] {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp [format {^raw_%s\[(\d+)\]$} $direction] $name -> bit]} continue
        lassign [lindex $channels [expr {$bit / $width}]] y0 y1
        set slot [expr {($bit % $width) / 2 - ($width / 2 - 1) / 2.0}]
        set y [snap_down [expr {($y0 + $y1) / 2 + $slot * $pitch}] $grid(y)]
        set layer [lindex $layers(pins_horizontal) [expr {$bit % 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}
puts "hcal_tpg: raw-data bus pins at the mouths of [llength $channels] channels"

# Find the east region's columns from the placed macros
lassign [box_um [[lindex [towers] 0] getBBox]] - - logic_x0
set srams [by_height [insts_of $history_master]]
lassign [box_um [[lindex $srams 0] getBBox]] sram_x0 - - sram_south_top
lassign [box_um [[lindex $srams 1] getBBox]] - sram_north_bottom
set logic_x0 [expr {$logic_x0 + $plan(tower_halo_x)}]
set middle [lindex $channels [expr {[llength $channels] / 2}]]

# Put clocks, resets and scan under the logic column, AHB under the outer column
set south_core [get_ports {clk_* rst_* scan_*}]
set_io_pin_constraint -pin_names $south_core -region bottom:$logic_x0-$sram_x0
set_io_pin_constraint -pin_names [get_ports ahb_*] -region bottom:$sram_x0-$die_w -group -order

# Put primitives and readout by the logic between the history SRAMs, either side of
# the middle channel's bus pins
set_io_pin_constraint -pin_names [get_ports prim_*] \
    -region right:[expr {$sram_south_top + 5}]-[expr {[lindex $middle 0] - 5}] -group -order
set_io_pin_constraint -pin_names [get_ports ro_*] \
    -region right:[expr {[lindex $middle 1] + 5}]-[expr {$sram_north_bottom - 5}]

# Bring the frame strobe in at the middle channel, which leads east to the frame logic
set_io_pin_constraint -pin_names [get_ports smp_valid] -region left:[lindex $middle 0]-[lindex $middle 1]

place_pins -hor_layers [lindex $layers(pins_horizontal) 0] -ver_layers $layers(pins_vertical) -min_distance 0.84

# Keep each pin where the configuration's first release put it (1.0 for the
# 12-channel block, 1.2 for the derivative), so that chip integration can
# take the views in place of that release's
if {$plan(frozen_pinout) ne ""} {
    source [file join $root flow common pinout.tcl]
    freeze_pins $plan(frozen_pinout)
}

# Count the pins on each edge
foreach edge {west south east north} { set side($edge) 0 }
foreach bterm [$block getBTerms] {
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    if {$x0 <= 0} { incr side(west) } elseif {$x1 >= $die_w} { incr side(east) } \
    elseif {$y0 <= 0} { incr side(south) } else { incr side(north) }
}
puts "hcal_tpg: pins west $side(west), south $side(south), east $side(east), north $side(north)"

save_stage 3_pins
