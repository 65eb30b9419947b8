# Timing of a saved stage in one mode

source flow/common/stage.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
source $::env(FLOW_DIR)/config.tcl
load_stage $stage $mode
set_routing_layers -signal $signal_layers
stage_parasitics

puts "report: $stage in $mode"
check_constrained
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_design_area
write_endpoint_slacks $::env(RESULTS_DIR)/${stage}_${mode}_endpoints.tsv {slow fast}
