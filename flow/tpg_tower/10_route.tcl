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
# out slower. A cell of the largest size that drives a single tree cell gets
# a repeater of its own size at the middle of the net instead, which halves
# the wire and delays the whole tree below it alike. A clock gate, which has
# one size, gets a repeater of the middle size in the same way.
set block [ord::get_db_block]
set largest [lindex $cts_buffers end]
set upsized 0
set count 0

# Check again after each change, since a larger cell loads the net ahead of it
for {set round 0} {$round < 3} {incr round} {
    stage_parasitics
    set resized {}
    set split {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $cts_buffers && $master ne $kit(clock_gate)} continue
        set output [[$inst findITerm [expr {$master eq $kit(clock_gate) ? "GCLK" : "X"}]] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set slowest 0.0
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slowest [expr {max($slowest, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$slowest <= $cts_slew_aim} continue
        puts [format "route: %s (%s) drives a clock slew of %.3f ns" [$inst getName] $master $slowest]
        set single [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $cts_buffers}]
        if {$master eq $kit(clock_gate) && $single} {
            lappend split [list $inst [lindex $loads 0] [lindex $cts_buffers 1] GCLK]
        } elseif {$master ne $largest && $master ne $kit(clock_gate)} {
            lappend resized $inst
        } elseif {$master eq $largest && $single} {
            lappend split [list $inst [lindex $loads 0] $largest X]
        } else {
            puts "route: [$inst getName] can grow no larger and drives [llength $loads] pins, so it stays"
        }
    }
    if {[llength $resized] || [llength $split]} {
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

        # Put the repeater halfway between the driver and its load, on the net's rule
        foreach pair $split {
            lassign $pair driver load repeater_master output
            set net [[$driver findITerm $output] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lassign [$driver getLocation] x0 y0
            lassign [[$load getInst] getLocation] x1 y1
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_master] clkbuf_trunk_$count]
            $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            $repeater setPlacementStatus PLACED
            set branch [odb::dbNet_create $block clknet_trunk_$count]
            $branch setSigType CLOCK
            $load disconnect
            $load connect $branch
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $branch
            if {[$net getNonDefaultRule] ne "NULL"} { $branch setNonDefaultRule [$net getNonDefaultRule] }
            puts "route: [$driver getName] drives [[$load getInst] getName] through the repeater [$repeater getName]"
            incr count
        }
        global_connect
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $violations_report -verbose 1
    }
    if {![llength $resized] && ![llength $split]} break
    incr upsized [llength $resized]
}
puts "route: $upsized tree cells upsized and $count trunk nets split by a repeater for slew"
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
