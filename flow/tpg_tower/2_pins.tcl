# Tower pins

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDefUnits]

# Keep the pins to the logic band below the SRAMs
set sram_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    }
}
set low [expr {double([$core yMin]) / $units}]
set high [expr {double($sram_bottom) / $units - $sram_keepout}]

# Samples on the west edge, everything else on the east edge
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$low-$high
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$low-$high
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Keep each pin where the configuration's first release put it (1.0 for the
# 12-channel block, 1.2 for the derivative), so that the top and the chip can
# take the partition's views in place of that release's
if {$frozen_pinout ne ""} {
    source flow/common/pinout.tcl
    freeze_pins $frozen_pinout
}

save_stage 2_pins
