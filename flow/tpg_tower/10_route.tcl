# Tower routing

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
load_stage 9_cts
tool_settings
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Route globally, failing on any overflow
global_route -congestion_report_file $::env(RESULTS_DIR)/10_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair hold again on the global routes, which take most of the margin
# that the tree stage left at the SRAMs' inputs
global_route -start_incremental
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Put diodes on the nets that break the antenna rules
repair_antennas $diode_cell -ratio_margin 30
check_placement -verbose

# Share the ties of the SRAM inputs, now that no repair follows
global_route -start_incremental
puts "route: [share_macro_ties] tie cells shared"
detailed_placement
global_route -end_incremental

# Route in detail
set violations_report $::env(RESULTS_DIR)/10_route_drc.rpt
detailed_route -output_drc $violations_report -verbose 1

# Upsize each tree cell that drives a clock pin slower than the aim, on the
# extracted wires, and route its nets again. The tree builder aims at the
# limit at the registers alone, and a trunk across the partition can come
# out slower.
set block [ord::get_db_block]
stage_parasitics
set resized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $cts_buffers $master]
    if {$index < 0 || $index == [llength $cts_buffers] - 1} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set slowest 0.0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$slowest > $cts_slew_aim} {
        lappend resized $inst
        puts [format "route: %s (%s) drives a clock slew of %.3f ns" [$inst getName] $master $slowest]
    }
}
if {[llength $resized]} {
    global_route -start_incremental
    foreach inst $resized {
        set master [[$inst getMaster] getName]
        set bigger [lindex $cts_buffers [expr {[lsearch -exact $cts_buffers $master] + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $violations_report -verbose 1
}
puts "route: [llength $resized] tree cells upsized for slew"
check_antennas

# Fill the rows and join the fill cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Report timing on the extracted wires at both corners
stage_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}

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
