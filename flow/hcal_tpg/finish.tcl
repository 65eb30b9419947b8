# Top final database

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
load_tree_stage [setting TOP_FINISH_FROM 10_eco]
set_routing_layers -signal $layers(signal)

# Check the finished top
check_placement -verbose
check_constrained $tree_checks
check_setup -verbose -unconstrained_endpoints
check_supplies {VDD VSS}
check_antennas

# Report timing on the extracted wires at both corners, in the functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
stage_parasitics
report_corners
report_crossing_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 11_finish
write_verilog [file join $paths(build) 11_finish.v]
