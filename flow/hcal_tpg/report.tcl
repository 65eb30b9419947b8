# Top timing of a saved stage in one mode

source [file join [file dirname [info script]] settings.tcl]
set stage [setting REPORT_STAGE 7_resize]
if {$stage in $tree_stages} {
    load_tree_stage $stage
} else {
    load_stage $stage
}
set_routing_layers -signal $layers(signal)
stage_parasitics

# List unconstrained ends without failing. In shift the reset pins of the partitions
# are reached from the reset ports alone, which set_max_delay bounds for setup only,
# so they are listed here although they are timed.
puts "hcal_tpg: $stage in $::env(SIGNOFF_MODE)"
check_setup -verbose {*}$setup_checks
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_design_area
if {$stage in $tree_stages} {
    write_endpoint_slacks [file join $paths(build) ${stage}_$::env(SIGNOFF_MODE)_endpoints.tsv] {slow fast}
}
