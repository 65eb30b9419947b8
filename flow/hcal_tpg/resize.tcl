# Top repair after placement

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
load_stage 6_spares
set block [ord::get_db_block]
set_routing_layers -signal $layers(signal)
estimate_parasitics -placement

# Drop the placement guides, which have served global placement. Repair keeps its
# buffers out of every guide and leads nets round the boxes, so with the guides in
# place the raw-data bus took buffers out of its channels and missed clk_ro by 18 ns.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Buffer long wires and mend slew, load and fanout against the library limits
repair_design -max_wire_length $repair(max_wire_length)

# Legalize the new buffers and the resized cells
detailed_placement
check_placement -verbose

# Check the repaired top
check_constrained $setup_checks
check_supplies {VDD VSS}

# Report timing and what is left of the limits
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 7_resize
