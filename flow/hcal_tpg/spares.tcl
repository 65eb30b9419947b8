# Top spare cells

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common spares.tcl]
source [file join $root flow common checks.tcl]
load_stage 6_place
set block [ord::get_db_block]
set_routing_layers -signal $layers(signal)

# Find the east region, the channels and the west margin from the placed
# partitions
set towers [towers]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [[lindex $towers 0] getBBox]] tower_x0 - tower_x1
set east_x0 [expr {$tower_x1 + $plan(tower_halo_x)}]
set spare_free [spare_rows]
set spare_listing {}
set tie [lindex $kit(tie_low) 0]
set tie_pin [lindex $kit(tie_low) 1]
set clusters 0

# Put clusters on a grid over the east region
set pitch_x [expr {($core_x1 - $east_x0) / $plan(spare_columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / $plan(spare_rows)}]
for {set column 0} {$column < $plan(spare_columns)} {incr column} {
    for {set row 0} {$row < $plan(spare_rows)} {incr row} {
        set x [expr {$east_x0 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
        spare_cluster e${column}_$row $x $y $plan(spare_kinds) $tie $tie_pin $kit(tie_fanout)
        incr clusters
    }
}
puts [format "spares: east region from %.2f um, pitch %.1f by %.1f um" $east_x0 $pitch_x $pitch_y]

# Put clusters along the middle of each channel
set channel 0
foreach span [channels] {
    lassign $span y0 y1
    for {set k 0} {$k < $plan(spare_per_channel)} {incr k} {
        set x [expr {$tower_x0 + ($k + 0.5) * ($tower_x1 - $tower_x0) / $plan(spare_per_channel)}]
        spare_cluster c${channel}_$k $x [expr {($y0 + $y1) / 2}] $plan(spare_kinds) $tie $tie_pin $kit(tie_fanout)
        incr clusters
    }
    incr channel
}

# Put one cluster in the west margin at the height of each partition's
# sample pins
set index 0
foreach tower $towers {
    lassign [box_um [$tower getBBox]] - y0 - y1
    set heights {}
    foreach bterm [$block getBTerms] {
        if {![string match smp_* [$bterm getName]]} continue
        lassign [box_um [$bterm getBBox]] - pin_y0 - pin_y1
        set pin_y [expr {($pin_y0 + $pin_y1) / 2}]
        if {$pin_y >= $y0 && $pin_y <= $y1} { lappend heights $pin_y }
    }
    if {![llength $heights]} {
        error "spares: no sample pin beside [$tower getName]"
    }
    set y [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    spare_cluster w$index [expr {($core_x0 + $tower_x0) / 2}] $y $plan(spare_kinds) $tie $tie_pin $kit(tie_fanout)
    incr clusters
    incr index
}
puts "spares: $clusters clusters"

# Give a spare that stands in a guide's box to that guide, since the placer
# keeps every other cell out of it
set joined 0
foreach entry $spare_listing {
    set inst [$block findInst [lindex $entry 0]]
    set box [$inst getBBox]
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                $region addInst $inst
                incr joined
            }
        }
    }
}
puts "spares: $joined cells joined the guide that holds them"
puts "spares: [spare_protect] cells kept from repair"
global_connect
spare_report

# Check the placement with its spares
check_placement -verbose
check_constrained $setup_checks
report_design_area

save_stage 6_spares
spare_write [file join $paths(build) spares.tsv] $top_name 6_spares
