# Tower repair after placement

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
load_stage 6_spares
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffer long wires and mend slew, load and fanout against the library limits
repair_design -max_wire_length $max_wire_length

# Legalize the new buffers and the resized cells
detailed_placement
check_placement -verbose

# Check the repaired partition
check_constrained
check_macros $sram_orientation
check_supplies {VDD VSS}

# Report timing at both corners, and what is left of the limits
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 7_resize
write_verilog $::env(RESULTS_DIR)/7_resize.v
