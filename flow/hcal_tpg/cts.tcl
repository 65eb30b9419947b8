# Top clock trees

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
source [file join $root flow common clock.tcl]
puts "hcal_tpg: reading 7_resize"
read_corners
read_db [file join $paths(build) 7_resize.odb]
read_sdc $paths(sdc)
corner_estimates {slow fast}
tool_settings
set_routing_layers -signal $layers(signal)
estimate_parasitics -placement
set block [ord::get_db_block]

# Buffer every port but the clocks, so that no port meets logic directly
buffer_ports

# Buffer the resets too, which buffer_ports leaves to their synchronizers
foreach port {rst_core_n rst_ro_n rst_ahb_n} {
    insert_buffer -net $port -buffer_cell $repair(port_buffer) -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Keep the buffers at the ports through the repairs, which took out the one
# of raw_in[81] in favour of the bus buffers behind it
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            $cell setDoNotTouch 1
            incr kept
        }
    }
}
puts "hcal_tpg: $kept port buffers kept"
detailed_placement

# Build the three trees. The partitions' clock pins count with the insertion
# delay of their timing views, so the top's core registers are clocked about
# as late as the partitions' own.
create_ndr -name clock_trunk -width $tree(trunk_rule) -spacing $tree(trunk_rule)
set_routing_layers -signal $layers(signal) -clock $tree(trunk_layers)
clock_tree_synthesis -buf_list $tree(buffers) -root_buf $tree(root_buffer) -no_inverters \
    -sink_clustering_size $tree(cluster_size) -max_skew $tree(max_skew) -apply_ndr none
assign_trunk_rule clock_trunk [concat $tree(buffers) $tree(root_buffer)]
detailed_placement

# Read the constraints again, so that the port budgets count from the
# trees' mean arrival at the registers
set ::clock_tree_built 1
read_sdc $paths(sdc)
estimate_parasitics -placement
report_clock_skew -digits 3
report_crossing_skew

# Balance the readout and core trees at the registers between them. The
# core tree waits for the partitions' own insertion delay, and the readout
# tree, balanced alone, comes earlier.
set steps [trim_crossing 16 {estimate_parasitics -placement}]
puts "hcal_tpg: $steps steps balance the trees"
detailed_placement
read_sdc $paths(sdc)
estimate_parasitics -placement
report_clock_skew -digits 3
report_crossing_skew

# Clock the history SRAMs no later than the registers that launch into them,
# since the SRAMs ask for much hold and a late clock takes it. The raw bus's
# first stage is checked on the extracted wires of the ECO stage, which read
# its long trunks far slower than these estimates.
puts "hcal_tpg: [advance_history_clocks {estimate_parasitics -placement}] history SRAM branches moved"
read_sdc $paths(sdc)
estimate_parasitics -placement

# Mend slew, load and fanout, which also keeps scan_en on a buffer tree
repair_design -max_wire_length $repair(max_wire_length)
detailed_placement

# Repair setup in the functional mode. The flow's own mode times scan_en and
# scan_mode as core inputs into every register, readout and bus ones too,
# which no mode of use has.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(setup_margin)

# Repair hold with the scan controls free, so that shift paths get it too
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_hold $repair(hold_margin)
detailed_placement
check_placement -verbose

# Check the top behind its trees
check_constrained $tree_checks
check_setup -verbose -unconstrained_endpoints
check_supplies {VDD VSS}

# Report timing at both corners in the functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
report_corners
report_crossing_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

save_stage 9_cts
