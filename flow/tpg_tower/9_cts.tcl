# Tower clock tree

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
source flow/common/clock.tcl
load_stage 7_resize
tool_settings
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffer every port but the clock, so that no port meets logic directly
buffer_ports
detailed_placement

# Build the core clock's tree from the planned cells, its trunk nets on the
# upper layers with a wide, spaced rule
create_ndr -name clock_trunk -width $cts_trunk_rule -spacing $cts_trunk_rule
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_inverters \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
assign_trunk_rule clock_trunk [concat $cts_buffers $cts_root_buffer]
detailed_placement

# Read the constraints again, so that the port budgets count from the
# tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3

# Mend slew, load and fanout, which also keeps scan_en on a buffer tree
repair_design -max_wire_length $max_wire_length
detailed_placement

# Repair setup, then hold, at both corners
estimate_parasitics -placement
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Check the partition behind its tree
check_constrained
check_macros $sram_orientation
check_supplies {VDD VSS}

# Report timing at both corners
estimate_parasitics -placement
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

save_stage 9_cts
