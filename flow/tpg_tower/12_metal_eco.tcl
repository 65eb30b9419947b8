# Tower metal-only ECO: clock gates' test enable on scan_en

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
source flow/common/metal_eco.tcl
load_stage 11_finish
tool_settings
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set census_before [eco_cell_census]

# Report timing on the base layout
stage_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Find the test-enable tree. In the partition scan_mode feeds nothing else,
# so the tree must hang from the pin's net as a whole.
set scan_mode [[$block findBTerm scan_mode] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set moves [eco_test_enable_moves $scan_mode 0]
set gates 0
foreach entry [eco_tree_nets $scan_mode 0] {
    foreach iterm [[lindex $entry 0] getITerms] {
        if {[eco_is_test_enable $iterm]} { incr gates }
    }
}
puts "eco: $gates test-enable pins below scan_mode, [llength $moves] inputs to move"
foreach move $moves {
    lassign $move iterm polarity
    if {[$iterm getNet] ne $scan_mode || $polarity != 0} {
        error "eco: [eco_pin_name $iterm] is not on the scan_mode pin's net, so the tree can't be cut at its root"
    }
}
if {[llength $moves] == 0 || [eco_loads $scan_mode] != [llength $moves]} {
    error "eco: scan_mode drives [eco_loads $scan_mode] pins, of which [llength $moves] lead to test enables alone"
}

# Cut the tree at its root and join it to the scan_en pin's net
global_route -start_incremental
set rows {}
foreach move $moves {
    set iterm [lindex $move 0]
    set distance [eco_distance $iterm $scan_en]
    $iterm disconnect
    $iterm connect $scan_en
    lappend rows [list [eco_pin_name $iterm] [$scan_mode getName] [$scan_en getName] [format %.2f $distance]]
    puts [format "eco: %s from %s to %s, %.2f um from its nearest pin" {*}[lindex $rows end]]
}
if {[eco_check_loads $scan_en]} {
    error "eco: a repeater of the joined tree has no load"
}
eco_write_moves $::env(RESULTS_DIR)/12_metal_eco_moves.tsv $rows
eco_write_spares $::env(RESULTS_DIR)/12_metal_eco_spares.tsv {}

# Route the two touched nets again
eco_unroute [list $scan_mode $scan_en]
global_route -end_incremental
set violations_report $::env(RESULTS_DIR)/12_metal_eco_drc.rpt
detailed_route -output_drc $violations_report -verbose 1
check_antennas

# Hold the base layers: the same cells, masters, places and fill
set census_after [eco_cell_census]
if {$census_after ne $census_before} {
    error "eco: the cells changed"
}
puts "eco: [llength $census_after] cells, each with the master, place and orientation of the base"
check_placement -verbose
check_supplies {VDD VSS}

# Report timing on the extracted wires at both corners
stage_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 12_metal_eco
write_verilog $::env(RESULTS_DIR)/12_metal_eco.v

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
