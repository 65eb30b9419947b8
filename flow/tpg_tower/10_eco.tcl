# Tower ECO on the routed layout

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
load_stage 10_route
tool_settings
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Report timing on the routed layout before the edit
stage_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# Take the fill out, so that resized and new cells find room
remove_fillers

# Repair setup, then hold, on the extracted wires
set before [eco_snapshot]
global_route -start_incremental
eco_setup_repair $eco_setup_margin
eco_hold_repair $eco_hold_margin
set changed [eco_legalize $before]
puts "eco: [llength $changed] cells added, resized or moved"
global_route -end_incremental

# Route what the edit touched
set violations_report $::env(RESULTS_DIR)/10_eco_drc.rpt
detailed_route -output_drc $violations_report -verbose 1
check_antennas

# Fill the rows and join the fill cells to the supplies
filler_placement $fill_cells
global_connect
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

save_stage 10_eco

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
