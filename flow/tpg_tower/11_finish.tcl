# Tower final database

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
load_stage 10_eco
set_routing_layers -signal $signal_layers

# Check the finished partition
check_placement -verbose
check_constrained
check_macros $sram_orientation
check_supplies {VDD VSS}
check_antennas

# Report timing on the extracted wires at both corners
stage_parasitics
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 11_finish
write_verilog $::env(RESULTS_DIR)/11_finish.v
