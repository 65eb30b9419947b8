# Top second metal-only ECO: history SRAM writes held off in scan

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
source [file join $root flow common metal_eco.tcl]
source [file join $root flow common metal_eco2.tcl]
load_tree_stage 12_metal_eco
tool_settings
set_routing_layers -signal $layers(signal) -clock $tree(trunk_layers)
source [file join [file dirname [info script]] route_layers.tcl]
set_thread_count $route(threads)
set block [ord::get_db_block]
set census_before [eco_cell_census]
set eco2_touched [dict create]

# Find the history SRAMs' write-enable pins, south to north
set write_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
    lappend write_pins [list [$inst findITerm A_WEN] [lindex [eco_pin_xy [$inst findITerm A_WEN]] 1]]
}
set write_pins [lmap row [lsort -real -index 1 $write_pins] {lindex $row 0}]
if {[llength $write_pins] == 0} {
    error "eco2: no history SRAM found"
}
puts "eco2: [llength $write_pins] history SRAM write enables to gate"

# Time the pins on the extracted base, in the functional mode
set_case_analysis 0 [get_ports {scan_mode scan_en}]
stage_parasitics
report_corners
set before {}
foreach iterm $write_pins {
    dict set before [eco_pin_name $iterm] [eco2_pin_slacks [eco_pin_name $iterm]]
}

# Nets of the scan_mode tree that can take a load, with their drivers'
# fanout. The port's own net is left out, so that the block's pin keeps its
# single load, and only nets of the port's polarity serve a select pin.
set fanout_limit 8
set scan_mode [[$block findBTerm scan_mode] getNet]
set targets {}
foreach entry [eco_tree_nets $scan_mode 0] {
    lassign $entry net polarity
    if {$net eq $scan_mode || $polarity != 0} continue
    dict set targets $net [eco_loads $net]
}

# Choose for each write enable the nearest spare mux that keeps the pin's
# setup slack above the ECO margin, timed on estimated wires, as in the
# partition. A1 stays on its tie, so the pin is held low in scan.
proc gate_pin {iterm mux function gated} {
    $iterm disconnect
    $iterm connect $gated
    set mux_pin [$mux findITerm A0]
    $mux_pin disconnect
    $mux_pin connect $function
    [eco2_output_iterm $mux] connect $gated
}

proc ungate_pin {iterm mux function tie} {
    [eco2_output_iterm $mux] disconnect
    $iterm disconnect
    $iterm connect $function
    set mux_pin [$mux findITerm A0]
    $mux_pin disconnect
    $mux_pin connect $tie
}

set spare_muxes [eco2_free_spares mux2]
set choices {}
set index 0
foreach iterm $write_pins {
    set pin [eco_pin_name $iterm]
    set function [$iterm getNet]
    set gated [odb::dbNet_create $block sram_write_hold_$index]
    set chosen ""
    foreach candidate [eco2_by_distance $spare_muxes [eco_pin_xy $iterm]] {
        lassign $candidate mux distance
        eco2_release $mux
        set tie [[$mux findITerm A0] getNet]
        gate_pin $iterm $mux $function $gated
        estimate_parasitics -placement
        set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        puts [format "eco2: %s through %s, %.1f um away, estimated setup slack %.3f ns" $pin [$mux getName] $distance $slack]
        ungate_pin $iterm $mux $function $tie
        if {$slack >= $repair(eco_setup_margin)} {
            set chosen $mux
            break
        }
    }
    if {$chosen eq ""} {
        error "eco2: no spare mux keeps $pin above $repair(eco_setup_margin) ns of setup slack"
    }
    set spare_muxes [lsearch -all -inline -not -exact $spare_muxes $chosen]
    lappend choices [list $iterm $chosen $distance $gated]
    incr index
}

# Make the choices inside the router's incremental session. Each select pin
# joins the nearest net of the scan_mode tree whose driver keeps within the
# fanout limit.
global_route -start_incremental
set spare_rows {}
set moves {}
foreach choice $choices {
    lassign $choice iterm mux distance gated
    set pin [eco_pin_name $iterm]
    set function [$iterm getNet]
    set a0_distance [eco_distance [$mux findITerm A0] $function]
    set select [$mux findITerm S]
    set best NULL
    set best_distance 1e9
    dict for {net loads} $targets {
        if {$loads >= $fanout_limit} continue
        set span [eco_distance $select $net]
        if {$span < $best_distance} {
            set best $net
            set best_distance $span
        }
    }
    if {$best eq "NULL"} {
        error "eco2: no net of the scan_mode tree can take $pin's select"
    }
    dict incr targets $best
    eco2_move $iterm $gated
    set old_a0 [eco2_move [$mux findITerm A0] $function]
    set old_s [eco2_move $select $best]
    eco2_move [eco2_output_iterm $mux] $gated
    lappend moves [list $pin [$function getName] [$gated getName] [format %.2f $distance]]
    lappend moves [list [$mux getName]/A0 [$old_a0 getName] [$function getName] [format %.2f $a0_distance]]
    lappend moves [list [$mux getName]/S [$old_s getName] [$best getName] [format %.2f $best_distance]]
    lappend moves [list [$mux getName]/X - [$gated getName] [format %.2f $distance]]
    lappend spare_rows [list [$mux getName] mux2 [eco2_cluster $mux mux2] [[$mux getMaster] getName] \
        [format %.2f $distance] $pin $mux]
    puts [format "eco2: %s through %s, %.1f um away, select on %s %.1f um away" \
        $pin [$mux getName] $distance [$best getName] $best_distance]
}

# Check the cut tie branches and the loads of every driver touched
set ties {}
dict for {name net} $eco2_touched {
    if {[eco2_is_tie $net]} { lappend ties $net }
}
if {[eco2_check_ties $ties]} {
    error "eco2: a tie cell is left without a load"
}
if {[eco_check_loads $scan_mode]} {
    error "eco2: a repeater of the scan_mode tree has no load"
}

# Route the touched nets again, curing antennas with metal bridges alone
eco_unroute [dict values $eco2_touched]
global_route -end_incremental
set violations_report [file join $paths(build) 13_metal_eco2_drc.rpt]
detailed_route -output_drc $violations_report -verbose 1 -bridge_antennas
check_antennas

# Hold the base layers: the same cells, masters, places and fill
set census_after [eco_cell_census]
if {$census_after ne $census_before} {
    error "eco2: the cells changed"
}
puts "eco2: [llength $census_after] cells, each with the master, place and orientation of the base"
check_placement -verbose
check_constrained $tree_checks
check_supplies {VDD VSS}

# Report timing on the extracted wires at both corners, in the functional mode
stage_parasitics
report_corners
report_crossing_skew
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
check_select_slews [lmap row $spare_rows {eco_pin_name [[lindex $row 6] findITerm S]}] extracted

# Record each gated pin's slacks before and after, and the worst paths
# through each spare
set pin_rows {}
foreach iterm $write_pins row $spare_rows {
    set pin [eco_pin_name $iterm]
    lassign [dict get $before $pin] setup_before hold_before
    lassign [eco2_pin_slacks $pin] setup_after hold_after
    lappend pin_rows [list $pin [lindex $row 0] [lindex $row 4] \
        [format %.3f $setup_before] [format %.3f $setup_after] [format %.3f $hold_before] [format %.3f $hold_after]]
    puts [format "eco2: %s setup %.3f to %.3f ns, hold %.3f to %.3f ns" $pin $setup_before $setup_after $hold_before $hold_after]
}
foreach row $spare_rows {
    set output [eco_pin_name [eco2_output_iterm [lindex $row 6]]]
    report_checks -through $output -path_delay max -corner slow -format full_clock_expanded -digits 3
    report_checks -through $output -path_delay min -corner fast -format full_clock_expanded -digits 3
}
eco2_write_table [file join $paths(build) 13_metal_eco2_pins.tsv] \
    {pin spare distance_um setup_before_ns setup_after_ns hold_before_ns hold_after_ns} $pin_rows
eco2_write_table [file join $paths(build) 13_metal_eco2_spares.tsv] {instance kind cluster master distance_um drives pins} \
    [lmap row $spare_rows {list {*}[lrange $row 0 5] [eco2_pin_nets [lindex $row 6]]}]
eco_write_moves [file join $paths(build) 13_metal_eco2_moves.tsv] $moves

save_stage 13_metal_eco2
write_verilog [file join $paths(build) 13_metal_eco2.v]

# Fail on the router's violations, after the database is saved for a look
set violations 0
if {[file exists $violations_report]} {
    set file [open $violations_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
if {$violations} {
    error "eco2: $violations violations left, listed in $violations_report"
}
puts "eco2: no violations"
