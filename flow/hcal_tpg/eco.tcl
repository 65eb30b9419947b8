# Top ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join $root flow common checks.tcl]
load_tree_stage 10_route
tool_settings
set_routing_layers -signal $layers(signal) -clock $tree(trunk_layers)
source [file join [file dirname [info script]] route_layers.tcl]
set_thread_count $route(threads)
set block [ord::get_db_block]

# Take the fill out, so that new cells find room
remove_fillers

# Route what an edit touched and extract again. The clock port nets and the
# delay nets lose their wires, so that the router lays them anew.
proc eco_refresh {} {
    global block
    detailed_placement
    foreach net [$block getNets] {
        if {[string match clk_core* [$net getName]] || [string match clk_ro* [$net getName]]} {
            if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file join $::paths(build) 10_eco_drc.rpt] -verbose 0
    stage_parasitics
    global_route -start_incremental
}

# Upsize each tree cell that drives a clock pin slower than the aim, on the
# extracted wires, and route its nets again. The tree builder aims at the
# limit at the registers alone, and a long trunk into the channels can come
# out slower. A cell of the largest size that drives a single tree cell gets
# a repeater of its own size at the middle of the net instead, which halves
# the wire and delays the whole tree below it alike. A clock gate, which has
# one size, gets a repeater of the middle size in the same way. Check again
# after each change, since a larger cell loads the net ahead of it.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set largest [lindex $tree(buffers) end]
set upsized 0
set count 0
for {set round 0} {$round < 3} {incr round} {
    stage_parasitics
    set resized {}
    set split {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $tree(buffers) && $master ne $kit(clock_gate)} continue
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
        if {$slowest <= $tree(slew_aim)} continue
        puts [format "hcal_tpg: %s (%s) drives a clock slew of %.3f ns" [$inst getName] $master $slowest]
        set single [expr {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $tree(buffers)}]
        if {$master eq $kit(clock_gate) && $single} {
            lappend split [list $inst [lindex $loads 0] [lindex $tree(buffers) 1] GCLK]
        } elseif {$master ne $largest && $master ne $kit(clock_gate)} {
            lappend resized $inst
        } elseif {$master eq $largest && $single} {
            lappend split [list $inst [lindex $loads 0] $largest X]
        } else {
            puts "hcal_tpg: [$inst getName] can grow no larger and drives [llength $loads] pins, so it stays"
        }
    }
    if {![llength $resized] && ![llength $split]} break
    global_route -start_incremental
    foreach inst $resized {
        set master [[$inst getMaster] getName]
        set bigger [lindex $tree(buffers) [expr {[lsearch -exact $tree(buffers) $master] + 1}]]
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
        puts "hcal_tpg: [$driver getName] drives [[$load getInst] getName] through the repeater [$repeater getName]"
        incr count
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file join $paths(build) 10_eco_drc.rpt] -verbose 0
    incr upsized [llength $resized]
}
puts "hcal_tpg: $upsized tree cells upsized and $count trunk nets split by a repeater for slew"

# Check the history SRAM and raw-bus clocks again on the extracted wires,
# before the balance of the core and readout trees, which must see the trees
# as they end
stage_parasitics
global_route -start_incremental
puts "hcal_tpg: [advance_history_clocks eco_refresh] history SRAM branches moved on the routed layout"
puts "hcal_tpg: [advance_raw_bus eco_refresh] raw-bus tree cells moved or upsized on the routed layout"

# Balance the core and readout trees on extracted wires, first at single
# early registers, then by the delays at the roots
report_crossing_skew
puts "hcal_tpg: [delay_early_sinks eco_refresh] early crossing registers delayed"
set steps [trim_crossing 4 eco_refresh]
puts "hcal_tpg: $steps steps balance the trees on the routed layout"
puts "hcal_tpg: [delay_skewed_sinks $tree(crossing_limit) eco_refresh] crossing registers delayed for the skew at both corners"

# Report the history SRAM and raw-bus clocks as the balance leaves them
advance_history_clocks eco_refresh 0
advance_raw_bus eco_refresh 0
global_route -end_incremental
foreach corner {slow fast} {
    lassign [crossing_skew $corner] - - count least greatest
    puts [format "hcal_tpg: clk_core less clk_ro at %d crossing paths at the %s corner: %+.3f to %+.3f ns" \
        $count $corner $least $greatest]
}

# Repair setup on the extracted wires with sizes and buffers, in the
# functional mode, whose paths into the reset pins are those of use
stage_parasitics
report_corners
set before [eco_snapshot]
global_route -start_incremental
eco_setup_repair $repair(eco_setup_margin) $repair(eco_setup_options)

# Repair hold on the extracted wires with a small margin, in both modes. The
# global-route estimates read the history SRAMs' inputs up to 0.05 ns better
# than extraction, so those ends come out of routing with little slack.
unset_case_analysis [get_ports {scan_mode scan_en}]
eco_hold_repair $repair(eco_hold_margin)
set changed [eco_legalize $before]
puts "hcal_tpg: setup and hold repair on the extracted wires changed [llength $changed] cells"

# Share the ties of macro inputs, now that no repair follows
puts "hcal_tpg: [share_macro_ties] tie cells of macro inputs shared"
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $paths(build) 10_eco_drc.rpt] -verbose 0
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Fill the rows and join the fill cells to the supplies
filler_placement $route(fill)
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# Report timing on the extracted wires at both corners, in the functional mode
stage_parasitics
report_corners
report_crossing_skew

save_stage 10_eco

# Fail on the router's violations
set violations 0
set violations_report [file join $paths(build) 10_eco_drc.rpt]
if {[file exists $violations_report]} {
    set file [open $violations_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
if {$violations} {
    error "eco: $violations violations left, listed in $violations_report"
}
puts "eco: no violations"
