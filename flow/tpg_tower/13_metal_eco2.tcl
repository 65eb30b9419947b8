# Tower second metal-only ECO: coefficient SRAM writes held off in scan

source flow/common/stage.tcl
source flow/tpg_tower/config.tcl
source flow/common/metal_eco.tcl
source flow/common/metal_eco2.tcl
lappend tree_stages 12_metal_eco
load_stage 12_metal_eco func
tool_settings
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $cts_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set census_before [eco_cell_census]
set eco2_touched [dict create]

# Find the coefficient SRAMs' write-enable pins, west to east
set write_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    lappend write_pins [list [$inst findITerm A_WEN] [lindex [eco_pin_xy [$inst findITerm A_WEN]] 0]]
}
set write_pins [lmap row [lsort -real -index 1 $write_pins] {lindex $row 0}]
if {[llength $write_pins] == 0} {
    error "eco2: no coefficient SRAM found"
}
puts "eco2: [llength $write_pins] coefficient SRAM write enables to gate"

# Time the pins on the extracted base
stage_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before {}
foreach iterm $write_pins {
    dict set before [eco_pin_name $iterm] [eco2_pin_slacks [eco_pin_name $iterm]]
}

# Take scan_mode from the partition's pin, whose net release 1.4 left
# without a load
set scan_pin [$block findBTerm scan_mode]
set scan_mode [$scan_pin getNet]
if {[eco_loads $scan_mode] != 0} {
    error "eco2: the scan_mode pin's net already has [eco_loads $scan_mode] loads"
}

# Choose for each write enable the nearest spare mux that keeps the pin's
# setup slack above the ECO margin, timed in the functional mode on
# estimated wires. S takes scan_mode, A0 the functional enable, and A1 stays
# on its tie, so the pin is held low in scan. Each trial is taken back, and
# the choices are made again inside the router's incremental session.
proc gate_pin {iterm mux function gated scan_net} {
    $iterm disconnect
    $iterm connect $gated
    foreach {pin net} [list S $scan_net A0 $function] {
        set mux_pin [$mux findITerm $pin]
        $mux_pin disconnect
        $mux_pin connect $net
    }
    [eco2_output_iterm $mux] connect $gated
}

proc ungate_pin {iterm mux function ties} {
    [eco2_output_iterm $mux] disconnect
    $iterm disconnect
    $iterm connect $function
    foreach {pin net} $ties {
        set mux_pin [$mux findITerm $pin]
        $mux_pin disconnect
        $mux_pin connect $net
    }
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
        set ties [list S [[$mux findITerm S] getNet] A0 [[$mux findITerm A0] getNet]]
        gate_pin $iterm $mux $function $gated $scan_mode
        estimate_parasitics -placement
        set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        puts [format "eco2: %s through %s, %.1f um away, estimated setup slack %.3f ns" $pin [$mux getName] $distance $slack]
        ungate_pin $iterm $mux $function $ties
        if {$slack >= $eco_setup_margin} {
            set chosen $mux
            break
        }
    }
    if {$chosen eq ""} {
        error "eco2: no spare mux keeps $pin above $eco_setup_margin ns of setup slack"
    }
    set spare_muxes [lsearch -all -inline -not -exact $spare_muxes $chosen]
    lappend choices [list $iterm $chosen $distance $gated]
    incr index
}

# Make the choices inside the router's incremental session
global_route -start_incremental
set spare_rows {}
set moves {}
foreach choice $choices {
    lassign $choice iterm mux distance gated
    set pin [eco_pin_name $iterm]
    set function [$iterm getNet]
    set a0_distance [eco_distance [$mux findITerm A0] $function]
    eco2_move $iterm $gated
    set old_a0 [eco2_move [$mux findITerm A0] $function]
    eco2_move [eco2_output_iterm $mux] $gated
    lappend moves [list $pin [$function getName] [$gated getName] [format %.2f $distance]]
    lappend moves [list [$mux getName]/A0 [$old_a0 getName] [$function getName] [format %.2f $a0_distance]]
    lappend moves [list [$mux getName]/X - [$gated getName] [format %.2f $distance]]
    lappend spare_rows [list [$mux getName] mux2 [eco2_cluster $mux mux2] [[$mux getMaster] getName] \
        [format %.2f $distance] $pin $mux]
    puts [format "eco2: %s now through %s, %.1f um away" $pin [$mux getName] $distance]
}

# Run scan_mode from the pin to the select pins, nearest first, through
# spare buffers. The first stands nearest the pin, so that the top sees a
# small pin. Another is taken from the cluster of the last select pin
# reached whenever the next one lies over repeat_span um away, which keeps
# each select pin's slew within half of the library's limit on Metal3 and
# Metal4 (2.2 mm of run read 1.9 ns with one buffer).
set repeat_span 1000.0
set buffers [eco2_free_spares buf_large]
set selects [eco2_by_distance [lmap choice $choices {lindex $choice 1}] [eco2_bterm_xy $scan_pin]]
proc add_repeater {buffer input index} {
    global moves spare_rows block
    set output [odb::dbNet_create $block scan_mode_sram_$index]
    eco2_release $buffer
    set distance [eco_distance [$buffer findITerm A] $input]
    set old [eco2_move [$buffer findITerm A] $input]
    eco2_move [eco2_output_iterm $buffer] $output
    set_net_routing -layers Metal3-Metal4 [get_nets [$output getName]]
    lappend moves [list [$buffer getName]/A [$old getName] [$input getName] [format %.2f $distance]]
    lappend moves [list [$buffer getName]/X - [$output getName] 0.00]
    puts [format "eco2: %s repeats %s onto %s, %.1f um from it" [$buffer getName] [$input getName] [$output getName] $distance]
    return $output
}
set repeaters {}
set buffer [lindex [eco2_by_distance $buffers [eco2_bterm_xy $scan_pin]] 0 0]
set buffers [lsearch -all -inline -not -exact $buffers $buffer]
set run [add_repeater $buffer $scan_mode 0]
set driver $buffer
lappend repeaters $buffer
set last ""
foreach select $selects {
    set mux [lindex $select 0]
    set span [eco2_span [eco_pin_xy [$mux findITerm S]] [eco_pin_xy [eco2_output_iterm $driver]]]
    if {$span > $repeat_span && $last ne ""} {
        set driver [lindex [eco2_by_distance $buffers [eco_pin_xy [$last findITerm S]]] 0 0]
        set buffers [lsearch -all -inline -not -exact $buffers $driver]
        set run [add_repeater $driver $run [llength $repeaters]]
        lappend repeaters $driver
        set span [eco2_span [eco_pin_xy [$mux findITerm S]] [eco_pin_xy [eco2_output_iterm $driver]]]
    }
    set old_s [eco2_move [$mux findITerm S] $run]
    lappend moves [list [$mux getName]/S [$old_s getName] [$run getName] [format %.2f $span]]
    set last $mux
}

# Record the repeaters with the select pins and buffers that each drives
foreach buffer $repeaters {
    set output [[eco2_output_iterm $buffer] getNet]
    set loads {}
    set farthest 0.0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [eco_pin_name $iterm]
        set farthest [expr {max($farthest, [eco2_span [eco_pin_xy $iterm] [eco_pin_xy [eco2_output_iterm $buffer]]])}]
    }
    lappend spare_rows [list [$buffer getName] buf_large [eco2_cluster $buffer buf_large] [[$buffer getMaster] getName] \
        [format %.2f $farthest] [join $loads ,] $buffer]
}
set select_pins [lmap choice $choices {eco_pin_name [[lindex $choice 1] findITerm S]}]
set scan_nets [lmap buffer $repeaters {[eco2_output_iterm $buffer] getNet}]

# Check the cut tie branches and the loads of every driver touched
set ties {}
dict for {name net} $eco2_touched {
    if {[eco2_is_tie $net]} { lappend ties $net }
}
if {[eco2_check_ties $ties]} {
    error "eco2: a tie cell is left without a load"
}
foreach net [concat [list $scan_mode] $scan_nets] {
    if {[eco_loads $net] == 0} {
        error "eco2: [$net getName] has no load"
    }
}

# Check the new scan_mode run against the library's slew limit, on
# estimated wires before routing and on extracted ones after
estimate_parasitics -placement
foreach net $scan_nets {
    report_net [$net getName]
}
check_select_slews $select_pins estimated

# Route the touched nets again, curing antennas with metal bridges alone
eco_unroute [dict values $eco2_touched]
global_route -end_incremental
set violations_report $::env(RESULTS_DIR)/13_metal_eco2_drc.rpt
detailed_route -output_drc $violations_report -verbose 1 -bridge_antennas
check_antennas
report_net_routing

# Hold the base layers: the same cells, masters, places and fill
set census_after [eco_cell_census]
if {$census_after ne $census_before} {
    error "eco2: the cells changed"
}
puts "eco2: [llength $census_after] cells, each with the master, place and orientation of the base"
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
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
check_select_slews $select_pins extracted

# Record each gated pin's slacks before and after, and the worst paths
# through each spare
set pin_rows {}
foreach iterm $write_pins row [lrange $spare_rows 0 [llength $write_pins]-1] {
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
eco2_write_table $::env(RESULTS_DIR)/13_metal_eco2_pins.tsv \
    {pin spare distance_um setup_before_ns setup_after_ns hold_before_ns hold_after_ns} $pin_rows
eco2_write_table $::env(RESULTS_DIR)/13_metal_eco2_spares.tsv {instance kind cluster master distance_um drives pins} \
    [lmap row $spare_rows {list {*}[lrange $row 0 5] [eco2_pin_nets [lindex $row 6]]}]
eco_write_moves $::env(RESULTS_DIR)/13_metal_eco2_moves.tsv $moves

save_stage 13_metal_eco2
write_verilog $::env(RESULTS_DIR)/13_metal_eco2.v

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
