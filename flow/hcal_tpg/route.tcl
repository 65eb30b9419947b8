# Top routing

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
load_tree_stage 9_cts
tool_settings
set_routing_layers -signal $layers(signal) -clock $tree(trunk_layers)
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]

# Route globally, failing on any overflow
global_route -congestion_report_file [file join $paths(build) 10_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_functional

# Balance the trees again on the global routes
global_route -start_incremental
set steps [trim_crossing 4 {estimate_parasitics -global_routing}]
puts "hcal_tpg: $steps more steps balance the trees"

# Leave hold to the ECO stage, which repairs on the extracted wires
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_functional
report_crossing_skew

# Put diodes on the nets that break the antenna rules
repair_antennas $route(diode) -ratio_margin 30
check_placement -verbose

# Route in detail
set_thread_count $route(threads)
set violations_report [file join $paths(build) 10_route_drc.rpt]
detailed_route -output_drc $violations_report -verbose 1
check_antennas

# Fill the rows and join the fill cells to the supplies
filler_placement $route(fill)
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Report timing on the extracted wires at both corners, in the functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
stage_parasitics
report_corners
report_crossing_skew

save_stage 10_route

# Fail on the router's violations, after the database is saved for a look
set violations 0
if {[file exists $violations_report]} {
    set file [open $violations_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
if {$violations} {
    error "route: $violations violations left, listed in $violations_report"
}
puts "route: no violations"
