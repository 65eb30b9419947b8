# Scan mode edges at SRAM gates and reset bypasses

set started [clock milliseconds]
set level $::env(SCAN_MODE_LEVEL)
set stage $::env(SCAN_MODE_STAGE)
set out_dir $::env(SCAN_MODE_DIR)
set entry_wait $::env(SCAN_MODE_ENTRY_WAIT_NS)
set reset_lengths {}
foreach item $::env(SCAN_MODE_RESET_LENGTHS_NS) {
    lassign [split $item =] reset length
    dict set reset_lengths $reset $length
}
set expected_srams $::env(SCAN_MODE_SRAMS)
set expected_bypasses $::env(SCAN_MODE_BYPASSES)
set tower_name [expr {$level eq "top" ? $::env(SCAN_MODE_TOWER_NAME) : ""}]
set faults {}

# Most path ends that one search may return. A search that reaches it fails,
# because the ends beyond it would go unseen.
set path_limit 100000

proc progress {text} {
    puts [format "scan_mode: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc fault {text} {
    lappend ::faults $text
    puts "scan_mode: fault: $text"
}

proc inputs_of {cell} {
    get_pins -quiet -of_objects $cell -filter "direction == input"
}

proc outputs_of {cell} {
    get_pins -quiet -of_objects $cell -filter "direction == output"
}

# A buffer, an inverter or a delay cell passes the edge on unchanged in kind
proc is_repeater {cell} {
    expr {[llength [inputs_of $cell]] == 1 && [llength [outputs_of $cell]] == 1}
}

proc point_arrival {point} {
    expr {[$point arrival] * 1e9}
}

# Wait that an edge leaves at a kind of pin. The entry raises scan_en and
# starts the clocks after its own wait. In the exit each bypass has until its
# reset is released, and the clocks start only after the last release.
proc wait_for {kind edge reset} {
    global entry_wait reset_lengths
    if {$edge eq "rise"} { return [list entry $entry_wait] }
    if {$kind eq "reset bypass"} { return [list $reset [dict get $reset_lengths $reset]] }
    return [list "clock start" [tcl::mathfunc::max {*}[dict values $reset_lengths]]]
}

# A negative setup still leaves the gate to be closed before scan_en rises
proc margin_of {wait arrival setup} {
    expr {$wait - $arrival - max($setup, 0.0)}
}

proc add_row {args} {
    set row [dict merge {from_port - partition_pin - setup 0.0 reset -} $args]
    lassign [wait_for [dict get $row kind] [dict get $row edge] [dict get $row reset]] bound wait
    dict set row bound $bound
    dict set row wait $wait
    dict set row margin [margin_of $wait [dict get $row arrival] [dict get $row setup]]
    lappend ::rows $row
}

proc row_text {row} {
    dict with row {
        format "  %8.3f %8.3f %8.3f %7.3f  %-12s %-4s %-12s %s (%s)" $margin $wait $arrival $setup $kind $edge $bound $pin $gate
    }
}

# Launch one edge of scan_mode alone at 0 ns
proc launch {edge} {
    set port [get_ports scan_mode]
    unset_input_delay -clock scan_launch $port
    set_input_delay -$edge 0.0 -clock scan_launch $port
}

# Walk from scan_mode through repeaters to the first cells that combine it
# with other signals, and to the partitions' pins
proc scan_mode_loads {} {
    global tower_name
    set loads {}
    set partition_pins {}
    set nets [get_nets -of_objects [get_ports scan_mode]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_property $pin instance]

            # Skip antenna diodes, which drive nothing
            if {![llength [outputs_of $cell]]} continue

            if {$tower_name ne "" && [get_property $cell ref_name] eq $tower_name} {
                lappend partition_pins $pin
            } elseif {[is_repeater $cell]} {
                lappend nets {*}[get_nets -quiet -of_objects [outputs_of $cell]]
            } else {
                dict set loads [get_full_name $cell] [list $cell $pin]
            }
        }
    }
    list $loads $partition_pins
}

# Find the gate in front of an SRAM write enable: the last cell on the path
# from scan_mode that is not a repeater
proc gate_on_path {end} {
    set points [lrange [$end points] 0 end-1]
    foreach point [lreverse $points] {
        set pin [$point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_property $pin instance]
        if {![is_repeater $cell]} { return $cell }
    }
    return {}
}

proc run {} {
    global level stage out_dir design path_limit reset_lengths expected_srams expected_bypasses

    # Read the final layout in the functional mode
    progress "$level at $stage, slow corner"
    if {$level eq "top"} {
        set ::env(SIGNOFF_MODE) func
        uplevel #0 source flow/hcal_tpg/settings.tcl
        lappend ::tree_stages $stage
        load_tree_stage $stage
        set design $::top_name
    } elseif {$level eq "tower"} {
        uplevel #0 source flow/common/stage.tcl
        uplevel #0 source $::env(FLOW_DIR)/config.tcl
        lappend ::tree_stages $stage
        load_stage $stage func
        set design $::env(DESIGN_NAME)
    } else {
        error "SCAN_MODE_LEVEL is tower or top, not $level"
    }

    # Extract the routed layout as sign-off does
    dict for {corner spef} [corner_spefs [file join $out_dir parasitics_[pid]] {slow fast}] {
        read_spef -corner $corner $spef
        file delete $spef
    }
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set bare 0
    foreach line [split [string trim $text] \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers?\.$} $line]} continue
        if {![regexp {^\s+(\S+)$} $line -> driver]} {
            error "report_parasitic_annotation printed a line that is not understood: $line"
        }
        set object [get_pins -quiet $driver]
        if {[llength $object]} {
            set net [$object net]
        } else {
            set net [get_nets -quiet -of_objects [get_ports $driver]]
        }
        if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            fault "driver $driver has loads but no parasitics"
        } else {
            incr bare
        }
    }
    progress "extracted, $bare drivers without parasitics, all on nets that nothing loads"

    # Free scan_mode and launch it from a clock of the core's period. Only
    # arrivals are read, so the capture edges that the timer pairs with it
    # do not enter the margins.
    if {![llength [get_ports -quiet scan_mode]]} { error "$design has no port scan_mode" }
    unset_case_analysis [get_ports scan_mode]
    create_clock -name scan_launch -period [get_property [get_clocks clk_core] period]
    set_input_delay 0.0 -clock scan_launch [get_ports scan_mode]

    # Find the SRAM write enables and their gates
    set enables {}
    foreach pin [get_pins -quiet */A_WEN] {
        dict set enables [get_full_name $pin] $pin
    }
    set enables [lsort -stride 2 $enables]
    set gates {}
    dict for {name pin} $enables {
        set ends [find_timing_paths -from [get_ports scan_mode] -to $pin -path_delay max -corner slow \
                      -group_path_count 2 -endpoint_path_count 2]
        if {![llength $ends]} {
            fault "$name is not reached from scan_mode"
            continue
        }
        set found [gate_on_path [lindex $ends 0]]
        if {![llength $found]} {
            fault "$name follows scan_mode through repeaters alone"
            continue
        }
        dict set gates $name [list $pin [get_full_name $found]]
    }
    set gate_cells [lsort -unique [lmap {name record} $gates { lindex $record 1 }]]
    progress "[dict size $enables] SRAM write enables, gated by [llength $gate_cells] cells on scan_mode"

    # Sort the cells that scan_mode reaches
    lassign [scan_mode_loads] loads partition_pins
    set bypasses {}
    set others {}
    dict for {name record} $loads {
        lassign $record cell pin
        if {$name in $gate_cells} continue
        set output [outputs_of $cell]
        set ends [find_timing_paths -from [get_ports scan_mode] -through $output -path_delay max -corner slow \
                      -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $ends] >= $path_limit} { error "the path search through $name reached $path_limit ends" }
        set roles [lsort -unique [lmap end $ends { $end check_role }]]
        if {"recovery" ni $roles && "removal" ni $roles} {
            lappend others $name
            continue
        }

        # Name the reset that the bypass hands to the port
        set resets {}
        foreach input [inputs_of $cell] {
            if {[get_full_name $input] eq [get_full_name $pin]} continue
            foreach source [get_fanin -to $input -startpoints_only -flat] {
                set port [get_full_name $source]
                if {[get_property $source is_port] && [dict exists $reset_lengths $port]} { lappend resets $port }
            }
        }
        set resets [lsort -unique $resets]
        if {[llength $resets] != 1} {
            fault "reset bypass $name is reached from [expr {[llength $resets] ? [join $resets {, }] : {no reset port}}]"
            continue
        }
        dict set bypasses $name [list $cell [lindex $resets 0]]
    }
    foreach name $others {
        set cell [lindex [dict get $loads $name] 0]
        puts "scan_mode: $name ([get_property $cell ref_name]) also takes scan_mode and feeds no SRAM write\
              enable and no asynchronous reset, so it is not timed here"
    }

    # Hold the counts to what the RTL gives the level. Synthesis may share
    # one gate between SRAMs that take the same write enable.
    if {[dict size $enables] != $expected_srams} {
        fault "[dict size $enables] SRAM write enables found, $expected_srams expected"
    }
    if {[dict size $gates] != $expected_srams} {
        fault "[dict size $gates] SRAM write enables gated by scan_mode, $expected_srams expected"
    }
    if {[dict size $bypasses] != $expected_bypasses} {
        fault "[dict size $bypasses] reset bypasses found, $expected_bypasses expected"
    }
    if {$expected_bypasses} {
        foreach reset [dict keys $reset_lengths] {
            set count 0
            dict for {name record} $bypasses {
                if {[lindex $record 1] eq $reset} { incr count }
            }
            if {$count != 1} { fault "$count reset bypasses found for $reset, one expected" }
        }
    }

    # Time each edge on its own
    set ::pin_arrivals {}
    foreach edge {rise fall} {
        launch $edge

        # Take the latest arrival and setup at each write enable
        dict for {name record} $gates {
            lassign $record pin gate
            set worst {}
            foreach end [find_timing_paths -from [get_ports scan_mode] -to $pin -path_delay max \
                             -corner slow -group_path_count 2 -endpoint_path_count 2] {
                set points [$end points]
                set arrival [point_arrival [lindex $points end]]
                set setup [expr {[$end margin] * 1e9}]
                if {![llength $worst] || $arrival + $setup > [lindex $worst 0] + [lindex $worst 1]} {
                    set worst [list $arrival $setup [expr {$arrival - [point_arrival [lindex $points 0]]}]]
                }
            }
            if {![llength $worst]} {
                fault "the $edge of scan_mode does not reach $name"
                continue
            }
            lassign $worst arrival setup from_port
            add_row kind "sram gate" pin $name gate $gate edge $edge arrival $arrival setup $setup from_port $from_port
        }

        # Take the latest arrival at each bypass output through scan_mode
        dict for {name record} $bypasses {
            lassign $record cell reset
            set output [outputs_of $cell]
            set output_name [get_full_name $output]
            set latest -Inf
            foreach end [find_timing_paths -from [get_ports scan_mode] -through $output -path_delay max -corner slow \
                             -group_path_count $path_limit -endpoint_path_count 1] {
                foreach point [$end points] {
                    if {[get_full_name [$point pin]] eq $output_name} {
                        set latest [expr {max($latest, [point_arrival $point])}]
                    }
                }
            }
            if {$latest == -Inf} {
                fault "the $edge of scan_mode is not timed through reset bypass $name"
                continue
            }
            add_row kind "reset bypass" pin $output_name gate $name edge $edge arrival $latest reset $reset
        }

        # Keep the arrival of each transition at the partitions' pins
        foreach pin $partition_pins {
            foreach side {rise fall} {
                set value [get_property $pin arrival_max_$side]
                if {[string is double -strict $value] && $value < 1e3} {
                    dict set ::pin_arrivals [get_full_name $pin] $edge $side $value
                }
            }
            dict set ::pin_arrivals [get_full_name $pin] slew [get_property $pin slew_max]
        }
    }

    # Add the coefficient SRAMs behind each partition's pin
    if {$level eq "top"} {
        partition_rows $partition_pins
    }
}

# Read the partition's result and add each of its gates to the top's
# arrival at every instance's pin
proc partition_rows {partition_pins} {
    global tower_name
    set file $::env(SCAN_MODE_TOWER_TSV)
    set tower_stage $::env(SCAN_MODE_TOWER_STAGE)
    if {![file exists $file]} { error "no result of the partition in $file" }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header {}
    set inside {}
    foreach line $lines {
        if {[string match #* $line]} {
            foreach {- key value} [regexp -all -inline {(\S+)=(\S+)} $line] { dict set header $key $value }
            continue
        }
        set fields [split $line \t]
        if {[lindex $fields 0] eq "kind"} continue
        if {[llength $fields] != 12} { error "$file has a line that is not understood: $line" }
        lassign $fields kind pin gate edge - - - arrival from_port - setup
        if {$kind ne "sram gate"} { error "$file has a $kind row, where a partition has SRAM gates alone" }
        dict lappend inside $edge [list $pin $gate $from_port $setup]
    }
    foreach {key wanted} [list level $tower_name stage $tower_stage status PASS] {
        if {![dict exists $header $key] || [dict get $header $key] ne $wanted} {
            error "$file is not a passing result of $tower_name at $tower_stage"
        }
    }
    set expected $::env(SCAN_MODE_TOWER_SRAMS)
    foreach edge {rise fall} {
        set count [expr {[dict exists $inside $edge] ? [llength [dict get $inside $edge]] : 0}]
        if {$count != $expected} { fault "$file gives $count SRAM gates for the $edge, $expected expected" }
    }

    # Pair each transition at the pin with the partition's rows of that
    # transition at its port, and keep the later of the two at each gate
    set partitions [lsort [lmap pin $partition_pins { get_full_name [get_property $pin instance] }]]
    if {[llength $partitions] != $::env(SCAN_MODE_PARTITIONS)} {
        fault "scan_mode reaches [llength $partitions] partitions, $::env(SCAN_MODE_PARTITIONS) expected"
    }
    set slews {}
    foreach pin $partition_pins {
        set pin_name [get_full_name $pin]
        set tower [get_full_name [get_property $pin instance]]
        dict set slews $pin_name [dict get $::pin_arrivals $pin_name slew]
        foreach edge {rise fall} {
            set latest {}
            foreach side {rise fall} {
                if {![dict exists $::pin_arrivals $pin_name $edge $side] || ![dict exists $inside $side]} continue
                set at_pin [dict get $::pin_arrivals $pin_name $edge $side]
                foreach record [dict get $inside $side] {
                    lassign $record inner_pin gate from_port setup
                    set arrival [expr {$at_pin + $from_port}]
                    if {![dict exists $latest $inner_pin] || $arrival + $setup > [dict get $latest $inner_pin total]} {
                        dict set latest $inner_pin [dict create total [expr {$arrival + $setup}] arrival $arrival \
                                                  at_pin $at_pin from_port $from_port setup $setup gate $gate]
                    }
                }
            }
            if {![dict size $latest]} {
                fault "the $edge of scan_mode does not reach $pin_name"
                continue
            }
            dict for {inner_pin record} $latest {
                dict with record {
                    add_row kind "sram gate" pin $tower/$inner_pin gate $tower/$gate edge $edge arrival $arrival \
                        setup $setup from_port $from_port partition_pin $at_pin
                }
            }
        }
    }
    puts [format "scan_mode: %d partitions of %s at %s, each with %d SRAM gates; their arrival is the top's at\
                  the partition pin plus the partition's own from its port" \
              [llength $partitions] $tower_name $tower_stage $expected]

    # Compare the edges at the partition pins with those at the partition's own port
    if {[dict exists $header slew]} {
        set outside [tcl::mathfunc::max {*}[dict values $slews]]
        if {$outside > [dict get $header slew]} {
            puts [format "scan_mode: the top drives the partition pins with edges up to %.3f ns, against %.3f ns at\
                          the partition's own port, so its first buffer is somewhat slower here than measured" \
                      $outside [dict get $header slew]]
        }
    }
}

# Run, and write the pins and the verdict even on a failure
set rows {}
set design $level
if {[catch run message]} {
    puts $::errorInfo
    fault "stopped: $message"
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Report every pin, worst first
set rows [lmap pair [lsort -real -index 0 [lmap row $rows { list [dict get $row margin] $row }]] { lindex $pair 1 }]
if {![llength $rows]} {
    fault "no SRAM gate or reset bypass was timed"
} else {
    puts [format "\nscan_mode: %s, %d pins: margin = wait - arrival - setup" $design [llength $rows]]
    puts [format "  %8s %8s %8s %7s  %-12s %-4s %-12s %s" margin wait arrival setup kind edge bound "pin (gate)"]
    foreach row $rows { puts [row_text $row] }
    puts ""

    # Give the worst margin of each kind and edge
    set worst {}
    foreach row $rows {
        set key [list [dict get $row kind] [dict get $row edge]]
        if {![dict exists $worst $key]} { dict set worst $key $row }
    }
    puts [format "  %-12s %-4s %5s %8s %8s  %s" kind edge pins wait margin "worst pin"]
    foreach kind {"sram gate" "reset bypass"} {
        foreach edge {rise fall} {
            set key [list $kind $edge]
            if {![dict exists $worst $key]} continue
            set count 0
            foreach row $rows {
                if {[dict get $row kind] eq $kind && [dict get $row edge] eq $edge} { incr count }
            }
            set row [dict get $worst $key]
            puts [format "  %-12s %-4s %5d %8.3f %8.3f  %s" $kind $edge $count [dict get $row wait] \
                      [dict get $row margin] [dict get $row pin]]
        }
    }
    puts [format "scan_mode: worst margin of %s %.3f ns" $design [dict get [lindex $rows 0] margin]]
    set misses 0
    foreach row $rows {
        if {[dict get $row margin] < 0} { incr misses }
    }
    if {$misses} { fault "$misses of [llength $rows] pins miss their wait" }
}

# Write the pins
set status [expr {[llength $faults] ? "FAIL" : "PASS"}]
set file [open [file join $out_dir $design.tsv] w]
set slew {}
if {![catch {get_property [get_ports scan_mode] slew_max} value]} {
    set slew [format "slew=%.3f" $value]
}
set lengths [join [lmap {reset length} $reset_lengths { format "%s=%s" $reset $length }]]
puts $file [format "# level=%s stage=%s corner=slow entry_wait=%s %s %s" $design $stage $entry_wait $lengths $slew]
puts $file [join {kind pin gate edge bound wait_ns reset arrival_ns from_port_ns partition_pin_ns setup_ns margin_ns} \t]
foreach row $rows {
    dict with row {
        set values [list $kind $pin $gate $edge $bound $wait $reset]
        foreach value [list $arrival $from_port $partition_pin $setup $margin] {
            if {$value ne "-"} { set value [format %.3f $value] }
            lappend values $value
        }
    }
    puts $file [join $values \t]
}
puts $file [format "# status=%s seconds=%.0f" $status $seconds]
close $file

foreach text $faults {
    puts "scan_mode: $design: $text"
}
puts [format "scan_mode: %s %s at %s in %.1f s" $status $design $stage $seconds]
if {[llength $faults]} { exit 1 }
