# Top layout settings

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow common ihp-sg13g2.tcl]
source [file join $root flow common parasitics.tcl]
source [file join $root flow common repair.tcl]
set_thread_count 4

# Inputs and build folder
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set paths(build) [setting TOP_BUILD [file join $root build hcal_tpg]]
set paths(netlist) [setting TOP_NETLIST [file join $root build synth hcal_tpg.v]]
set paths(sdc) [setting TOP_SDC [file join $root constraints hcal_tpg.sdc]]
set paths(tower_lef) [setting TOWER_LEF [file join $root build tpg_tower views tpg_tower.lef]]
set paths(tower_lib) [setting TOWER_LIB [file join $root build tpg_tower views tpg_tower_slow.lib]]
file mkdir $paths(build)

# The layout flow leaves the scan controls free in the constraints
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) flow }

# Configuration: the 12-channel top, or the 16-channel derivative
set top_name [setting TOP_NAME hcal_tpg]
set tower_master [setting TOWER_NAME tpg_tower]
set history_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Die of each configuration, frozen with the RTL. The floorplan derives it
# again from the partition view and the margins below, and fails where that
# differs. Each top keeps the pins of its configuration's first release.
switch $top_name {
    hcal_tpg {
        set plan(die_width) 3893.28
        set plan(die_height) 1939.14
        set plan(frozen_pinout) [file join $root signoff pinout hcal_tpg.pins]
        set plan(bus_driver) {}
    }
    hcal_tpg_d4 {
        set plan(die_width) 4352.16
        set plan(die_height) 2165.94
        set plan(frozen_pinout) [file join $root signoff pinout hcal_tpg_d4.pins]
        set plan(bus_driver) sg13g2_buf_8
    }
    default {
        error "settings: no die for $top_name"
    }
}

# Floorplan margins in um. Channels between partitions may not exceed 40 um. Each
# tower's result logic took 56,000 um2 at synthesis, which fills a 320 um column beside
# its partition to about 40% before the clock tree and repair.
set plan(edge) 40.0
set plan(channel) 40.0
set plan(west) 40.0
set plan(logic_column) 320.0

# History SRAMs: a corridor on their west side carries the routes that pass them
# upright, since they block Metal1 to Metal4
set plan(sram_corridor) 20.0
set plan(east_clearance) 7.5

# Keep-outs in um
set plan(tower_halo_x) 10.0
set plan(tower_halo_y) 4.0
set plan(sram_halo) 10.0

# Gap between raw-data bus registers in a row, for their tie cells and pin access
set plan(bus_gap) 12.0
set plan(bus_driver_gap) 2.0

# Spare cells, in clusters of stronger cells than the partition's, on a grid
# over the east region, at four places along each channel and one in the
# west margin beside each partition's sample pins
set plan(spare_columns) 3
set plan(spare_rows) 4
set plan(spare_per_channel) 4
set plan(spare_kinds) {
    inv_small sg13g2_inv_2
    inv_large sg13g2_inv_8
    buf_small sg13g2_buf_2
    buf_large sg13g2_buf_8
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    aoi21 sg13g2_a21oi_2
    oai21 sg13g2_o21ai_1
    mux2 sg13g2_mux2_2
    xnor2 sg13g2_xnor2_1
    delay sg13g2_dlygate4sd3_1
    flop sg13g2_sdfrbpq_2
}

# Pins and partitions share the horizontal layers' tracks
set grid(x) $kit(site_width)
set grid(y) 0.42

# Routing layers
set layers(signal) Metal2-TopMetal2
set layers(pins_horizontal) {Metal3 Metal5}
set layers(pins_vertical) Metal4

# Constraint checks. The resets carry no input delay, because set_max_delay
# bounds them, so that check is left out.
set setup_checks {-no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -clock_gating}

# Repair buffers wires longer than 1.5 mm, as in the partition
set repair(max_wire_length) 1500

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {um} {
    ord::microns_to_dbu $um
}

proc read_libraries {} {
    global kit paths
    foreach lib [concat $kit(slow_libs) $kit(slow_macro_libs)] { read_liberty $lib }
    read_liberty $paths(tower_lib)
}

proc load_stage {name} {
    global paths kit
    puts "hcal_tpg: reading $name"
    read_db [file join $paths(build) $name.odb]
    read_libraries
    read_sdc $paths(sdc)
    corner_estimates {slow}
}

proc save_stage {name} {
    global paths
    write_db [file join $paths(build) $name.odb]
    write_def [file join $paths(build) $name.def]
    puts "hcal_tpg: wrote $name.odb and $name.def"
}

proc insts_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Partitions from south to north, by the index in their names (u_tower0 to u_tower3)
proc towers {} {
    lsort -command {apply {{a b} {
        regexp {(\d+)$} [$a getName] -> i
        regexp {(\d+)$} [$b getName] -> j
        expr {$i - $j}
    }}} [insts_of $::tower_master]
}

# Channels between the partitions, south to north, as {bottom top} in um
proc channels {} {
    set towers [towers]
    set found {}
    foreach south [lrange $towers 0 end-1] north [lrange $towers 1 end] {
        lappend found [list [lindex [box_um [$south getBBox]] 3] [lindex [box_um [$north getBBox]] 1]]
    }
    return $found
}

proc by_height {insts} {
    lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Floorplan from the partition and SRAM views and the margins above
proc plan_floorplan {} {
    global plan grid fp tower_master history_master
    set db [ord::get_db]
    set tower [$db findMaster $tower_master]
    set sram [$db findMaster $history_master]
    set fp(towers) [llength [insts_of $tower_master]]
    set fp(tower_w) [um [$tower getWidth]]
    set fp(tower_h) [um [$tower getHeight]]
    set fp(sram_w) [um [$sram getWidth]]
    set fp(sram_h) [um [$sram getHeight]]

    # Stack the partitions with channels of at most the planned width
    set fp(tower_x) [snap_up $plan(west) $grid(x)]
    set fp(tower_y0) [snap_up $plan(edge) $grid(y)]
    set fp(tower_pitch) [snap_down [expr {$fp(tower_h) + $plan(channel)}] $grid(y)]
    set fp(channel) [expr {$fp(tower_pitch) - $fp(tower_h)}]
    for {set k 0} {$k < $fp(towers)} {incr k} {
        set fp(tower_y,$k) [expr {$fp(tower_y0) + $k * $fp(tower_pitch)}]
    }
    set last [expr {$fp(towers) - 1}]

    # East region: the logic column, the corridor and an SRAM
    set fp(east_w) [expr {$plan(logic_column) + $plan(sram_corridor) + $fp(sram_w) + $plan(east_clearance)}]
    set fp(die_w) [snap_up [expr {$fp(tower_x) + $fp(tower_w) + $fp(east_w)}] $grid(x)]
    set fp(die_h) [snap_up [expr {$fp(tower_y,$last) + $fp(tower_h) + $plan(edge)}] $grid(y)]
    set fp(sram_x) [snap_down [expr {$fp(die_w) - $plan(east_clearance) - $fp(sram_w)}] $grid(x)]

    # History SRAMs at the outer edges of the middle partitions' bands, so that the
    # middle channel runs between them
    set south [expr {$fp(towers) / 2 - 1}]
    set north [expr {$south + 1}]
    set fp(sram_south_y) [snap_up [expr {$fp(tower_y,$south) + $plan(sram_halo)}] $grid(y)]
    set fp(sram_north_y) [snap_down [expr {$fp(tower_y,$north) + $fp(tower_h) - $plan(sram_halo) - $fp(sram_h)}] $grid(y)]

    # Hold the derived die to the frozen one
    if {abs($fp(die_w) - $plan(die_width)) > 0.005 || abs($fp(die_h) - $plan(die_height)) > 0.005} {
        error [format "hcal_tpg: the partitions and margins give a die of %.2f x %.2f um, frozen at %.2f x %.2f um" \
            $fp(die_w) $fp(die_h) $plan(die_width) $plan(die_height)]
    }
}

# Stages behind the clock trees
set tree_stages {9_cts 10_route 11_finish}

# Behind the trees the timer lists ahb_htrans[0], which the slave never reads,
# as an unconstrained endpoint once its input delay has a reference pin. The
# flow then lists such endpoints without failing on them.
set tree_checks [lsearch -all -inline -not -exact $setup_checks -unconstrained_endpoints]

# Clock trees. Leaves stay within the cells' fanout limit of 8, and the skew
# bound keeps the tree builder from spending skew on timing. The trees take
# the partition's cells: buffers of drive 4 to 16 and no inverters. Trunk
# nets run on Metal4 to TopMetal1, and on Metal4 and Metal5 at twice the
# width and spacing, so that the long trunks up the east region and into the
# channels carry less of their delay in wire.
set tree(cluster_size) 8
set tree(max_skew) 0.15
set tree(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree(root_buffer) sg13g2_buf_16
set tree(trunk_layers) Metal4-TopMetal1
set tree(trunk_rule) {Metal4:Metal5 *2}

# On the extracted routed layout a tree cell is upsized where a clock pin that
# it drives is slower than 0.225 ns, nine tenths of the constraints' limit
set tree(slew_aim) 0.225

# The core and readout trees are balanced at the registers between them by
# whole buffers at the root of the earlier tree, until the middle of their
# skew range comes nearest to zero: after the tree on the placement, again
# on the global routes, and last on the extracted routed layout.
set tree(delay_cell) sg13g2_buf_8
set tree(crossing_aim) 0.0
set tree(crossing_tolerance) 0.02

# A crossing register whose clock arrives more than 0.07 ns ahead of the
# middle of its clock's crossing registers gets a small buffer in front of its
# clock pin on the routed layout. A root delay moves a whole tree, and one
# early leaf alone would keep the balance out of its 100 ps.
set tree(sink_delay_cell) sg13g2_buf_1
set tree(early_sink_limit) 0.07

# The root delays balance the middle of the crossing skew at the slow corner
# in steps of about 0.095 ns, and the trees drift apart by a few tens of ps
# towards the fast corner. After them, the early register of every crossing
# path whose skew lies beyond 0.085 ns at either corner gets a small buffer
# in front of its clock pin, which leaves 15 ps to the 100 ps bound.
set tree(crossing_limit) 0.085

# Setup repair behind the tree keeps 0.2 ns in hand for routing, which the
# global-route estimates read about that much worse than extraction.
set repair(setup_margin) 0.2

# Port buffers where buffer_ports puts none
set repair(port_buffer) sg13g2_buf_2

# Hold repair keeps 0.05 ns in hand behind the tree. The route stage leaves
# hold alone, because the global-route estimates read the SRAM inputs up to
# 0.05 ns better than extraction and other paths worse, and the ECO stage
# repairs on the extracted wires to 0.03 ns, which covers the 17 ps between
# the flow and sign-off.
set repair(hold_margin) 0.05
set repair(eco_hold_margin) 0.03

# The ECO repairs setup on the extracted wires, by sizes and buffers, up to
# 1.1 ns of slack. The 12-channel top had 1.09 ns before its pins were frozen
# to another outline, and the extracted wires read up to 0.5 ns worse than the
# estimates that the tree stage sized them on.
set repair(eco_setup_margin) 1.1

# The top's ECO sizes cells alone. On the 12-channel top, buffering took
# 2,424 cells to raise the worst slack from 0.87 to 1.14 ns, more than the
# 700 that its cell ceiling leaves beside the spares.
set repair(eco_setup_options) {-skip_buffering}

# Routing, antenna diodes and fill. The router's result depends on its thread
# count, so the count is fixed. Decap cells break rule M1.b, so the rows get
# plain fill cells alone.
set route(threads) 6
set route(diode) sg13g2_antennanp
set route(fill) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read both timing corners, each with the partition's own view
proc read_corners {} {
    global kit paths
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $kit(${corner}_libs) $kit(${corner}_macro_libs)] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $paths(tower_lib)]
    }
    set_dont_use [concat $kit(dont_use) $kit(hold_cells)]
    unset_dont_use $kit(clock_gate)
}

# Start a stage behind the clock tree, where port budgets count from the
# tree's mean arrival
proc load_tree_stage {name} {
    global paths kit
    puts "hcal_tpg: reading $name"
    read_corners
    read_db [file join $paths(build) $name.odb]
    set ::clock_tree_built 1
    read_sdc $paths(sdc)
    corner_estimates {slow fast}
}

# Apply the place-and-route tool's own settings, where the flow has them
proc tool_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

# Wire values for timing: extracted once the design is routed, else
# estimated. Extraction reads the partitions' abstract.
set extraction_lefs [list $paths(tower_lef)]
proc stage_parasitics {} {
    global paths
    corner_parasitics [file join $paths(build) parasitics_[pid]] {slow fast}
}

# Report timing at both corners
proc report_corners {} {
    report_clock_skew -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
    }
}

# Arrival of the core tree less that of the readout tree at the registers of
# the paths between them, at a corner (the slow one unless named) and
# without derates, which
# would put a tenth of the latency between any two trees. Returns the worst
# and the mean in ns, the count of paths, and the least and the greatest.
proc crossing_skew {{corner slow}} {
    global paths
    unset_timing_derate

    # Find each register's latency from a path that it captures
    set latency {}
    foreach clock {clk_core clk_ro} {
        foreach end [find_timing_paths -to [all_registers -clock $clock -data_pins] -path_delay max -corner $corner \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_name [$end target_clk]] ne $clock} continue
            set cell [file dirname [get_full_name [$end pin]]]
            dict set latency [list $cell $clock] [expr {[$end target_clk_delay] * 1e9}]
        }
    }

    # Compare them at both ends of every path between the two clocks
    set worst 0.0
    set sum 0.0
    set count 0
    set least Inf
    set greatest -Inf
    foreach {from to} {clk_core clk_ro clk_ro clk_core} {
        set starts [all_registers -clock $from -clock_pins]
        set ends [all_registers -clock $to -data_pins]
        foreach end [find_timing_paths -from $starts -to $ends -path_delay max -corner $corner \
                         -group_path_count 10000 -endpoint_path_count 1] {
            if {[get_name [$end source_clk]] ne $from || [get_name [$end target_clk]] ne $to} continue
            set launch [list [file dirname [get_full_name [$end startpoint]]] $from]
            set capture [list [file dirname [get_full_name [$end pin]]] $to]
            if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
            set skew [expr {[dict get $latency $launch] - [dict get $latency $capture]}]
            if {$from eq "clk_ro"} { set skew [expr {-$skew}] }
            if {abs($skew) > abs($worst)} { set worst $skew }
            set least [expr {min($least, $skew)}]
            set greatest [expr {max($greatest, $skew)}]
            set sum [expr {$sum + $skew}]
            incr count
        }
    }
    read_sdc $paths(sdc)
    return [list $worst [expr {$count ? $sum / $count : 0.0}] $count $least $greatest]
}

# Registers at either end of the paths between the core and readout trees,
# with the latency of their clock at the slow corner, without derates
proc crossing_registers {} {
    global paths
    unset_timing_derate
    set latency {}
    foreach clock {clk_core clk_ro} {
        foreach end [find_timing_paths -to [all_registers -clock $clock -data_pins] -path_delay max -corner slow \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_name [$end target_clk]] ne $clock} continue
            dict set latency [list [file dirname [get_full_name [$end pin]]] $clock] [expr {[$end target_clk_delay] * 1e9}]
        }
    }
    set found {}
    foreach {from to} {clk_core clk_ro clk_ro clk_core} {
        foreach end [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
                         -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1] {
            if {[get_name [$end source_clk]] ne $from || [get_name [$end target_clk]] ne $to} continue
            foreach key [list [list [file dirname [get_full_name [$end startpoint]]] $from] \
                             [list [file dirname [get_full_name [$end pin]]] $to]] {
                if {[dict exists $latency $key]} { dict set found $key [dict get $latency $key] }
            }
        }
    }
    read_sdc $paths(sdc)
    return $found
}

# Put a buffer in front of the clock pin of each crossing register that is
# early against the middle of its clock's crossing registers. The refresh
# command brings the wire values up to date. Returns the buffers added.
proc delay_early_sinks {refresh} {
    global tree
    set registers [crossing_registers]
    set added 0
    foreach clock {clk_core clk_ro} {
        set latencies [lsort -real [dict values [dict filter $registers script {key value} {expr {[lindex $key 1] eq $clock}}]]]
        if {![llength $latencies]} continue
        set middle [lindex $latencies [expr {[llength $latencies] / 2}]]
        dict for {key value} $registers {
            lassign $key cell register_clock
            if {$register_clock ne $clock || $value >= $middle - $tree(early_sink_limit)} continue
            set pin [get_pins [string map {[ \\[ ] \\]} $cell]/CLK]
            insert_buffer -buffer_cell $tree(sink_delay_cell) -load_pins $pin \
                -buffer_name ${clock}_sink_delay -net_name ${clock}_sink_delay
            puts [format "hcal_tpg: %s clock %.3f ns against the middle %.3f ns of its crossing registers, delayed" \
                $cell $value $middle]
            incr added
        }
    }
    if {$added} { {*}$refresh }
    return $added
}

# Skew of every path between the two trees at one corner, as a list of
# {skew clk_core register, clk_ro register}
proc crossing_paths {corner} {
    global paths
    unset_timing_derate
    set latency {}
    foreach clock {clk_core clk_ro} {
        foreach end [find_timing_paths -to [all_registers -clock $clock -data_pins] -path_delay max -corner $corner \
                         -group_path_count 100000 -endpoint_path_count 1] {
            if {[get_name [$end target_clk]] ne $clock} continue
            dict set latency [list [file dirname [get_full_name [$end pin]]] $clock] [expr {[$end target_clk_delay] * 1e9}]
        }
    }
    set found {}
    foreach {from to} {clk_core clk_ro clk_ro clk_core} {
        foreach end [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
                         -path_delay max -corner $corner -group_path_count 10000 -endpoint_path_count 1] {
            if {[get_name [$end source_clk]] ne $from || [get_name [$end target_clk]] ne $to} continue
            set launch [list [file dirname [get_full_name [$end startpoint]]] $from]
            set capture [list [file dirname [get_full_name [$end pin]]] $to]
            if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
            if {$from eq "clk_core"} {
                lassign [list $launch $capture] core ro
            } else {
                lassign [list $capture $launch] core ro
            }
            lappend found [list [expr {[dict get $latency $core] - [dict get $latency $ro]}] [lindex $core 0] [lindex $ro 0]]
        }
    }
    read_sdc $paths(sdc)
    return $found
}

# Put a buffer in front of the clock pin of the register that is early on
# each crossing path whose skew lies beyond the limit at the slow or the fast
# corner: the clk_core register where clk_core is early, the clk_ro register
# where clk_ro is. Returns the buffers added.
proc delay_skewed_sinks {limit refresh} {
    global tree
    set chosen {}
    foreach corner {slow fast} {
        foreach path [crossing_paths $corner] {
            lassign $path skew core ro
            if {$skew < -$limit} { dict set chosen [list $core clk_core] $skew }
            if {$skew > $limit} { dict set chosen [list $ro clk_ro] $skew }
        }
    }
    dict for {key skew} $chosen {
        lassign $key cell clock
        set pin [get_pins [string map {[ \\[ ] \\]} $cell]/CLK]
        insert_buffer -buffer_cell $tree(sink_delay_cell) -load_pins $pin \
            -buffer_name ${clock}_sink_delay -net_name ${clock}_sink_delay
        puts [format "hcal_tpg: %s on a crossing path with a skew of %+.3f ns, delayed" $cell $skew]
    }
    if {[dict size $chosen]} { {*}$refresh }
    return [dict size $chosen]
}

# Print the skew between the two trees
proc report_crossing_skew {} {
    lassign [crossing_skew] worst mean count least greatest
    puts [format "hcal_tpg: clk_core less clk_ro at %d crossing paths: worst %+.3f ns, mean %+.3f ns, %+.3f to %+.3f ns" \
        $count $worst $mean $least $greatest]
}

# Report the worst slacks in the functional mode, leaving the scan controls
# free again after
proc report_functional {} {
    set controls [get_ports {scan_mode scan_en}]
    set_case_analysis 0 $controls
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    unset_case_analysis $controls
}

# Clock latency of each register of a clock at a corner, without derates,
# from a path that it captures
proc register_latencies {clock corner} {
    set latency {}
    foreach end [find_timing_paths -to [all_registers -clock $clock -data_pins] -path_delay max -corner $corner \
                     -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_name [$end target_clk]] ne $clock} continue
        dict set latency [file dirname [get_full_name [$end pin]]] [expr {[$end target_clk_delay] * 1e9}]
    }
    return $latency
}

# Move a branch of a clock tree one level nearer the root: the tree cell
# that drives the pin takes its input from the net ahead of the cell that
# drives it now. Returns the cell moved, or nothing at the root.
proc advance_branch {clock_pin} {
    global tree
    set block [ord::get_db_block]
    set cells [concat $tree(buffers) $tree(root_buffer)]
    set net [$clock_pin getNet]
    set leaf {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || [[$leaf getMaster] getName] ni $cells} { return {} }
    set input [$leaf findITerm A]
    set parent {}
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent eq "" || [[$parent getMaster] getName] ni $cells} { return {} }
    set upstream [[$parent findITerm A] getNet]
    set old [$input getNet]
    $input disconnect
    $input connect $upstream
    foreach changed [list $old $upstream] {
        set wire [$changed getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return $leaf
}

# Clock every history SRAM port no later than the registers that launch into
# it, at both corners, by moving the port's branch nearer the root. The
# launching registers keep their clocks. Returns the branches moved.
proc advance_history_clocks {refresh {fix 1}} {
    global history_master paths
    set block [ord::get_db_block]
    set moved 0
    foreach sram [insts_of $history_master] {
        foreach port {A B} {
            for {set step 0} {$step < 3} {incr step} {
                unset_timing_derate
                set late {}
                foreach corner {slow fast} {
                    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
                    set capture -Inf
                    set starts {}
                    foreach end [find_timing_paths -to $inputs -path_delay min -corner $corner \
                                     -group_path_count 1000 -endpoint_path_count 1] {
                        if {![string match ${port}_* [file tail [get_full_name [$end pin]]]]} continue
                        set capture [expr {max($capture, [$end target_clk_delay] * 1e9)}]
                        dict set starts [file dirname [get_full_name [$end startpoint]]] 1
                    }
                    set launch Inf
                    foreach start [dict keys $starts] {
                        set ends [find_timing_paths -to [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $start]] \
                                      -filter "direction == input"] -path_delay max -corner $corner -group_path_count 1 \
                                      -endpoint_path_count 1]
                        foreach end $ends { set launch [expr {min($launch, [$end target_clk_delay] * 1e9)}] }
                    }
                    puts [format "hcal_tpg: %s port %s at the %s corner: clock %.3f ns, earliest launching register %.3f ns" \
                        [$sram getName] $port $corner $capture $launch]
                    if {$capture > $launch} { lappend late $corner }
                }
                read_sdc $paths(sdc)
                if {![llength $late] || !$fix} break
                set leaf [advance_branch [$sram findITerm ${port}_CLK]]
                if {$leaf eq ""} {
                    puts "hcal_tpg: [$sram getName] port $port is late, and its branch starts at the root"
                    break
                }
                puts "hcal_tpg: [$sram getName] port $port clock branch [$leaf getName] moved one level nearer the root"
                incr moved
                {*}$refresh
            }
        }
    }
    return $moved
}

# Clock the raw bus's first stage no later than the clk_ro register nearest
# the mean clk_ro arrival, from which the raw_in budget counts, at both
# corners. First the leaf cell of each late register moves one level nearer
# the root, and the cell that then drives it takes the largest size, since
# it gains loads. Then each tree cell between a late register and the root
# that drives first-stage registers alone takes the next larger size, a
# round at a time. A higher branch moved nearer the root would come out a
# buffer's delay early at the slow corner and spread the readout tree's
# port registers.
# Returns the cells moved or upsized.
proc advance_raw_bus {refresh {fix 1}} {
    global paths tree
    set block [ord::get_db_block]
    set pattern {u_raw_bus.first_stage*}
    set upsized 0
    set moves 0
    set grow 0
    for {set round 0} {$round < 8} {incr round} {
        unset_timing_derate

        # Take the reference register as the budget does: the one whose
        # arrival lies nearest the mean at its worse corner
        set latencies {}
        set gaps {}
        foreach corner {slow fast} {
            set latency [register_latencies clk_ro $corner]
            dict set latencies $corner $latency
            set values [dict values $latency]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict for {cell value} $latency {
                set gap [expr {abs($value - $mean)}]
                if {![dict exists $gaps $cell] || [dict get $gaps $cell] < $gap} { dict set gaps $cell $gap }
            }
        }
        set reference [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        set late {}
        foreach corner {slow fast} {
            set latency [dict get $latencies $corner]
            set limit [dict get $latency $reference]
            set count 0
            set latest -Inf
            dict for {cell value} $latency {
                if {![string match $pattern $cell]} continue
                incr count
                set latest [expr {max($latest, $value)}]
                if {$value > $limit} { dict set late $cell 1 }
            }
            puts [format "hcal_tpg: raw bus first stage at the %s corner: %d registers up to %.3f ns, reference %s %.3f ns" \
                $corner $count $latest $reference $limit]
        }
        read_sdc $paths(sdc)
        if {![dict size $late] || !$fix} break

        # Move the leaf cells of the late registers in the first round. A
        # second move gains at the slow corner alone: at the fast corner the
        # lateness lies in the wire of the trunk into the west channels.
        if {!$grow && $moves < 1} {
            incr moves
            set grow 1
            set leaves {}
            foreach cell [dict keys $late] {
                set pin [[$block findInst $cell] findITerm CLK]
                foreach iterm [[$pin getNet] getITerms] {
                    if {[$iterm isOutputSignal]} { dict set leaves [[$iterm getInst] getName] $pin }
                }
            }
            set largest [[ord::get_db] findMaster [lindex $tree(buffers) end]]
            set moved 0
            set parents {}
            dict for {name pin} $leaves {
                set leaf [$block findInst $name]
                foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} { dict set parents [[$iterm getInst] getName] 1 }
                }
                set leaf [advance_branch $pin]
                if {$leaf eq ""} continue
                incr moved
                foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set driver [$iterm getInst]
                    if {[[$driver getMaster] getName] ni $tree(buffers) || [$driver getMaster] eq $largest} continue
                    $driver swapMaster $largest
                    foreach other [$driver getITerms] {
                        set net [$other getNet]
                        if {$net eq "NULL" || [$net isSpecial]} continue
                        set wire [$net getWire]
                        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                    }
                }
            }
            puts "hcal_tpg: [dict size $late] late first-stage registers, $moved leaf cells moved one level nearer the root"

            # Take out a cell that the moves left without a load
            foreach name [dict keys $parents] {
                set parent [$block findInst $name]
                set output [[$parent findITerm X] getNet]
                set loads 0
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                if {$loads} continue
                odb::dbInst_destroy $parent
                odb::dbNet_destroy $output
                puts "hcal_tpg: $name drives nothing after the moves and is taken out"
            }
            incr upsized $moved
            {*}$refresh
            continue
        }

        # Grow the tree cells above the late registers whose loads are all first-stage
        # registers or such cells
        set chosen {}
        foreach cell [dict keys $late] {
            set pin [[$block findInst $cell] findITerm CLK]
            while {1} {
                set driver {}
                foreach iterm [[$pin getNet] getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq "" || [[$driver getMaster] getName] ni $tree(buffers)} break
                set pure 1
                foreach iterm [[[$driver findITerm X] getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {![string match $pattern [$load getName]] && ![dict exists $chosen [$load getName]]} {
                        set pure 0
                    }
                }
                if {!$pure} break
                dict set chosen [$driver getName] $driver
                set pin [$driver findITerm A]
            }
        }
        set grown 0
        dict for {name inst} $chosen {
            set index [lsearch -exact $tree(buffers) [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $tree(buffers)] - 1} continue
            $inst swapMaster [[ord::get_db] findMaster [lindex $tree(buffers) [expr {$index + 1}]]]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            incr grown
        }
        puts "hcal_tpg: [dict size $late] late first-stage registers, $grown tree cells above them upsized"
        if {!$grown} break
        incr upsized $grown
        {*}$refresh
    }
    return $upsized
}

# Delay buffers at the root of a clock tree
proc tree_delays {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${clock}_delay* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc add_tree_delay {clock} {
    global tree
    insert_buffer -net $clock -buffer_cell $tree(delay_cell) -buffer_name ${clock}_delay -net_name ${clock}_delay
}

proc remove_tree_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm connect $input
    }
    odb::dbNet_destroy $output
}

# Move the middle of the skew range between the core and readout trees
# toward the aim, a buffer at a time: take a delay buffer out of the later
# tree where it has one, else add one to the earlier tree. Each step is
# kept only where it brings the middle nearer. The refresh command brings
# the wire values up to date after each step. Returns the steps kept.
proc trim_crossing {limit refresh} {
    global tree
    lassign [crossing_skew] - - - least greatest
    set middle [expr {($least + $greatest) / 2}]
    set steps 0
    while {abs($middle - $tree(crossing_aim)) > $tree(crossing_tolerance) && $steps < $limit} {
        if {$middle > $tree(crossing_aim)} {
            lassign {clk_core clk_ro} later earlier
        } else {
            lassign {clk_ro clk_core} later earlier
        }
        set delays [tree_delays $later]
        if {[llength $delays]} {
            set removed [lindex $delays end]
            set action "take [$removed getName] out of"
            set tree_of $later
            remove_tree_delay $removed
        } else {
            set added [get_full_name [add_tree_delay $earlier]]
            set action "add $added to"
            set tree_of $earlier
        }
        {*}$refresh
        lassign [crossing_skew] - - - least greatest
        set next [expr {($least + $greatest) / 2}]
        puts [format "hcal_tpg: %s the %s tree, middle of the crossing skew %+.3f to %+.3f ns" \
            $action $tree_of $middle $next]

        # Undo a step that overshoots further than it helped
        if {abs($next - $tree(crossing_aim)) >= abs($middle - $tree(crossing_aim))} {
            if {[info exists added]} {
                remove_tree_delay [[ord::get_db_block] findInst $added]
            } else {
                add_tree_delay $tree_of
            }
            {*}$refresh
            puts "hcal_tpg: step undone"
            break
        }
        unset -nocomplain added
        set middle $next
        incr steps
    }
    return $steps
}
