# Tower floorplan

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
load_netlist
set block [ord::get_db_block]
set units [$block getDefUnits]

# Hold the netlist to the frozen core
set needed [needed_core]
dict with needed {}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, need %.0f um2 of core at %.0f%%" \
    $cell_area $sram_area $core_area [expr {100 * $utilization}]]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
set projected [expr {$core_area * $utilization / ($core_width * $core_height)}]
puts [format "floorplan: %.2f%% projected in the frozen core" [expr {100 * $projected}]]
if {$projected > $utilization_limit} {
    error [format "floorplan: the netlist would fill %.2f%% of the frozen %.2f x %.2f um core, over %.0f%%" \
        [expr {100 * $projected}] $core_width $core_height [expr {100 * $utilization_limit}]]
}

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl

# Find each channel's SRAM by its wrapper
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ne $sram_master || ![regexp $sram_channel [$inst getName] -> channel]} {
        error "floorplan: [$inst getName] is no channel SRAM"
    }
    if {[dict exists $srams $channel]} {
        error "floorplan: channel $channel has two SRAMs"
    }
    dict set srams $channel $inst
}
if {[dict size $srams] != $sram_count} {
    error "floorplan: found [dict size $srams] channel SRAMs, not $sram_count"
}

# Centre each SRAM over its channel's share of the width along the north
# edge, channel 0 at the west, pins facing south
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $units}]
set sram_height [expr {double([$master getHeight]) / $units}]
set share [expr {$core_width / $sram_count}]
set y [expr {$margin_y + $core_height - $sram_height}]
for {set channel 0} {$channel < $sram_count} {incr channel} {
    set inst [dict get $srams $channel]
    set offset [expr {($channel + 0.5) * $share - $sram_width / 2}]
    set x [expr {$margin_x + round($offset / $kit(site_width)) * $kit(site_width)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: channel %d SRAM %s at %.2f %.2f" $channel [$inst getName] $x $y]
}

# Keep rows beside the SRAMs and in a strip below them for their pins
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_keepout

save_stage 1_floorplan
