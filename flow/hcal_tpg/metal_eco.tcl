# Top metal-only ECO: clock gates' test enable on scan_en

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
source [file join $root flow common metal_eco.tcl]
load_tree_stage 11_finish
tool_settings
set_routing_layers -signal $layers(signal) -clock $tree(trunk_layers)
source [file join [file dirname [info script]] route_layers.tcl]
set_thread_count $route(threads)
set block [ord::get_db_block]
set census_before [eco_cell_census]

# Report timing on the base layout, in the functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
stage_parasitics
report_corners

# Find the test-enable inputs to move. scan_mode also selects the reset
# bypass and feeds the partitions' pins, so the tree is cut only where it
# drives test enables alone.
set scan_mode [[$block findBTerm scan_mode] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set moves [eco_test_enable_moves $scan_mode 0]
puts "eco: [llength $moves] inputs to move off the scan_mode tree"

# Nets of the scan_en tree that can take a load, with their polarity. The
# port's own net is left out, so that the block's pin keeps its load.
set fanout_limit 8
set targets {}
foreach entry [eco_tree_nets $scan_en 0] {
    lassign $entry net polarity
    if {$net eq $scan_en} continue
    dict set targets $net polarity $polarity
    dict set targets $net loads [eco_loads $net]
}

# Join each input to the nearest net of the scan_en tree whose driver keeps
# within the fanout limit. A spare buffer would be needed where none is
# within reach.
set reach 150.0
global_route -start_incremental
set rows {}
set touched [dict create]
foreach move [lsort -index 0 -command {apply {{a b} {string compare [eco_pin_name $a] [eco_pin_name $b]}}} $moves] {
    lassign $move iterm polarity
    set best NULL
    set best_distance 1e9
    dict for {net info} $targets {
        if {[dict get $info polarity] != $polarity} continue
        if {[dict get $info loads] >= $fanout_limit} continue
        set distance [eco_distance $iterm $net]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL" || $best_distance > $reach} {
        error [format "eco: no scan_en net within %.0f um of %s (nearest %.1f um)" $reach [eco_pin_name $iterm] $best_distance]
    }
    set from [$iterm getNet]
    dict set touched $from 1
    dict set touched $best 1
    $iterm disconnect
    $iterm connect $best
    dict set targets $best loads [expr {[dict get $targets $best loads] + 1}]
    lappend rows [list [eco_pin_name $iterm] [$from getName] [$best getName] [format %.2f $best_distance]]
    puts [format "eco: %s from %s to %s, %.2f um from its nearest pin" {*}[lindex $rows end]]
}
if {[eco_check_loads $scan_mode] || [eco_check_loads $scan_en]} {
    error "eco: a repeater of the scan trees has no load"
}
eco_write_moves [file join $paths(build) 12_metal_eco_moves.tsv] $rows
eco_write_spares [file join $paths(build) 12_metal_eco_spares.tsv] {}

# Widen the clock nets whose slew at the slow corner comes within 10 ps of
# the constraints' limit of 0.25 ns. Their cells are frozen, so the wire is
# the only lever: twice the trunk rule's width on Metal4 and Metal5.
set slew_aim [expr {0.250 - 0.010}]
set widened {}
set widened_rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set slowest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [eco_pin_name $iterm]]
        set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slowest > $slew_aim} {
        lappend widened $net
        lappend widened_rows [list [$net getName] [format %.3f $slowest]]
        puts [format "eco: clock net %s reads %.3f ns of slew, over the aim of %.3f ns" [$net getName] $slowest $slew_aim]
    }
}
set out [open [file join $paths(build) 12_metal_eco_widened.tsv] w]
puts $out "# net\tslow_slew_ns_before"
foreach row $widened_rows {
    puts $out [join $row "\t"]
}
close $out
if {[llength $widened]} {
    set trunk [$block findNonDefaultRule clock_trunk]
    set rule [odb::dbTechNonDefaultRule_create $block clock_wide]
    foreach trunk_rule [$trunk getLayerRules] {
        set layer [$trunk_rule getLayer]
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        set width [$trunk_rule getWidth]
        if {[$layer getName] in {Metal4 Metal5}} {
            set width [expr {2 * $width}]
        }
        $layer_rule setWidth $width
        $layer_rule setSpacing [$trunk_rule getSpacing]
    }
    foreach net $widened {
        $net setNonDefaultRule $rule
        dict set touched $net 1
    }
}

# Route the touched nets again
eco_unroute [dict keys $touched]
global_route -end_incremental
set violations_report [file join $paths(build) 12_metal_eco_drc.rpt]
detailed_route -output_drc $violations_report -verbose 1
check_antennas

# Hold the base layers: the same cells, masters, places and fill
set census_after [eco_cell_census]
if {$census_after ne $census_before} {
    error "eco: the cells changed"
}
puts "eco: [llength $census_after] cells, each with the master, place and orientation of the base"
check_placement -verbose
check_constrained $tree_checks
check_supplies {VDD VSS}

# Report timing on the extracted wires at both corners, in the functional mode
stage_parasitics
report_corners
report_crossing_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 12_metal_eco
write_verilog [file join $paths(build) 12_metal_eco.v]

# Fail on the router's violations, after the database is saved for a look
set violations 0
if {[file exists $violations_report]} {
    set file [open $violations_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
if {$violations} {
    error "eco: $violations violations left, listed in $violations_report"
}
puts "eco: no violations"
