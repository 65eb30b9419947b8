# Top routing

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
load_tree_stage 9_cts
tool_settings
set_routing_layers -signal $layers(signal) -clock $tree(trunk_layers)
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]

# Put a diode beside each partition input and each gate that a partition
# drives. The partition's abstract has no antenna values, so these nets can
# break the rule in the GDS while the router's own check passes.
set diode [[ord::get_db] findMaster $route(diode)]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "partition_diode_$diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}
foreach tower [towers] {
    foreach iterm [$tower getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            add_diode $net [$pin xMin] [$pin yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} continue
                lassign [$cell getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "hcal_tpg: $diodes diodes at the partitions' edges"
global_connect
detailed_placement
check_placement -verbose

# Route globally, failing on any overflow
global_route -congestion_report_file [file join $paths(build) 10_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_functional

# Balance the trees again on the global routes
global_route -start_incremental
set steps [trim_crossing 4 {estimate_parasitics -global_routing}]
puts "hcal_tpg: $steps more steps balance the trees"

# Repair hold again on the global routes, with the scan controls free as in
# the tree stage
repair_timing -hold -hold_margin $repair(hold_margin)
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
