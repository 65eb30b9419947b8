# Scan enable arrival in shift

set started [clock milliseconds]
set level $::env(ARRIVAL_LEVEL)
set stage $::env(ARRIVAL_STAGE)
set out_dir $::env(ARRIVAL_DIR)
set test_enable $::env(ARRIVAL_TEST_ENABLE)
set tower_name [expr {$level eq "top" ? $::env(ARRIVAL_TOWER_NAME) : ""}]
set faults {}

# The shift mode holds scan_en and scan_mode constant, so the constraints give
# them no input delay there. They take the 10 ns budget that the shift mode
# gives the other scan ports.
set shift_budget 10.0

# Most path ends that one search may return. A search that reaches it fails,
# because the ends beyond it would go unseen.
set path_limit 100000

proc progress {text} {
    puts [format "scan_enable: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc fault {text} {
    lappend ::faults $text
    puts "scan_enable: fault: $text"
}

proc kind_of {pin} {
    global kit
    set master [get_property [get_property $pin instance] ref_name]
    if {[get_property $pin lib_pin_name] ne "SCE"} { return "" }
    if {[string match sg13g2_sdf* $master]} { return "scan flop" }
    if {$master eq $kit(clock_gate)} { return "clock gate" }
    return ""
}

proc row_text {row} {
    dict with row {
        set shown $pin
        if {$partition_pin ne "-"} {
            set shown [format "%s (%.3f at %s/%s, %.3f inside)" $pin $partition_pin [lindex [split $pin /] 0] $port $from_port]
        }
        format "  %8.3f %8.3f %7.3f  %-10s %-4s %s" $margin $arrival $setup $kind $edge $shown
    }
}

proc run {} {
    global level stage out_dir test_enable shift_budget path_limit kit design period rows ports

    # Read the final layout in the shift mode
    progress "$level at $stage, slow corner"
    if {$level eq "top"} {
        set ::env(SIGNOFF_MODE) shift
        uplevel #0 source flow/hcal_tpg/settings.tcl
        lappend ::tree_stages $stage
        load_tree_stage $stage
        set design $::top_name
    } elseif {$level eq "tower"} {
        uplevel #0 source flow/common/stage.tcl
        uplevel #0 source $::env(FLOW_DIR)/config.tcl
        lappend ::tree_stages $stage
        load_stage $stage shift
        set design $::env(DESIGN_NAME)
    } else {
        error "ARRIVAL_LEVEL is tower or top, not $level"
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

    # Find the scan enables
    set ports [lsort -unique [list scan_en $test_enable]]
    foreach port $ports {
        if {![llength [get_ports -quiet $port]]} { error "$design has no port $port" }
    }

    # Free them and launch them at time zero from a clock of the shift period.
    # A shorter clock here would launch at a later edge, so a period given
    # in place of the constraints' enters the margin alone.
    set shift_period [get_property [get_clocks clk_core] period]
    unset_case_analysis [get_ports $ports]
    create_clock -name scan_launch -period $shift_period
    set_input_delay 0.0 -clock scan_launch [get_ports $ports]
    set period $shift_period
    if {[info exists ::env(ARRIVAL_PERIOD)] && $::env(ARRIVAL_PERIOD) ne ""} {
        puts [format "scan_enable: shift period %.3f ns from ARRIVAL_PERIOD, in place of the constraints' %.3f ns" \
            $::env(ARRIVAL_PERIOD) $period]
        set period $::env(ARRIVAL_PERIOD)
    }
    progress "$ports free, launched at 0 ns; scan flops expect scan_en, clock gates $test_enable"

    # Take the latest path to every pin that they reach
    set ends [find_timing_paths -from [get_ports $ports] -path_delay max -corner slow \
                  -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} { error "the path search reached $path_limit ends" }
    set rows {}
    set timed {}
    set others {}
    foreach end $ends {
        set pin [$end pin]
        set name [get_full_name $pin]
        set kind [kind_of $pin]
        if {$kind eq ""} {
            if {[get_property [get_property $pin instance] ref_name] ne $::tower_name} { lappend others $name }
            continue
        }
        if {abs([$end target_clk_time] * 1e9 - $shift_period) > 1e-3} {
            error "$name is captured at [expr {[$end target_clk_time] * 1e9}] ns, not at the end of the first shift cycle"
        }
        set port [get_full_name [get_property $end startpoint]]
        set expected [expr {$kind eq "scan flop" ? "scan_en" : $test_enable}]
        if {$port ne $expected} {
            fault "$kind $name is reached from $port, not $expected"
        }
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        set from_port [expr {$arrival - [[lindex [$end points] 0] arrival] * 1e9}]
        set setup [expr {[$end margin] * 1e9}]
        set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        lappend rows [dict create kind $kind pin $name port $port edge $edge arrival $arrival from_port $from_port \
                          partition_pin - setup $setup margin [expr {$period - $shift_budget - $arrival - $setup}]]
        dict set timed $name 1
    }
    progress "[llength $ends] path ends, [llength $rows] of them scan or test enables"
    if {[llength $others]} {
        puts "scan_enable: [llength $others] other ends are reached and not checked here, such as [lindex $others 0]"
    }

    # Account for every enable pin that no path reached
    set tied {}
    set missed {}
    foreach pin [get_pins -quiet */SCE] {
        set kind [kind_of $pin]
        if {$kind eq "" || [dict exists $timed [get_full_name $pin]]} continue
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1
            && [get_property [get_property $drivers instance] ref_name] in [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0]]} {
            dict incr tied $kind
        } else {
            dict lappend missed $kind [get_full_name $pin]
        }
    }
    dict for {kind pins} $missed {
        set expected [expr {$kind eq "scan flop" ? "scan_en" : $test_enable}]
        set sources {}
        foreach source [get_fanin -to [get_pins [lindex $pins 0]] -startpoints_only -flat -trace_arcs all] {
            if {[get_property $source is_port]} { lappend sources [get_full_name $source] }
        }
        fault [format "%d %s pins are not reached from %s, such as %s (from %s)" [llength $pins] $kind $expected \
            [lindex $pins 0] [expr {[llength $sources] ? [join $sources {, }] : "no port"}]]
    }

    # Count the pins by kind
    set counts {}
    foreach row $rows { dict incr counts [dict get $row kind] }
    foreach kind {"scan flop" "clock gate"} {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        set spare [expr {[dict exists $tied $kind] ? [dict get $tied $kind] : 0}]
        puts [format "scan_enable: %-10s %5d pins timed, %d tied off" $kind $count $spare]
        if {!$count} { fault "no $kind pin of $design is reached" }
    }

    # Add each partition's own worst pin of each kind behind its pin
    if {$level eq "top"} {
        partition_rows
    }
}

# Read the partition's result and add its worst pins to the top's arrival at
# each instance
proc partition_rows {} {
    global test_enable period shift_budget rows tower_name
    set file $::env(ARRIVAL_TOWER_TSV)
    set tower_stage $::env(ARRIVAL_TOWER_STAGE)
    if {![file exists $file]} { error "no result of the partition in $file" }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header {}
    set worst {}
    set counts {}
    foreach line $lines {
        if {[string match #* $line]} {
            foreach {- key value} [regexp -all -inline {(\S+)=(\S+)} $line] { dict set header $key $value }
            continue
        }
        set fields [split $line \t]
        if {[lindex $fields 0] eq "kind"} continue
        if {[llength $fields] != 9} { error "$file has a line that is not understood: $line" }
        lassign $fields kind pin port edge - from_port - setup
        dict incr counts $kind
        set total [expr {$from_port + $setup}]
        if {![dict exists $worst $kind] || $total > [dict get $worst $kind total]} {
            dict set worst $kind [dict create total $total pin $pin port $port edge $edge from_port $from_port setup $setup]
        }
    }
    foreach {key wanted} [list level $tower_name stage $tower_stage test_enable $test_enable status PASS] {
        if {![dict exists $header $key] || [dict get $header $key] ne $wanted} {
            error "$file is not a passing result of $tower_name at $tower_stage with the test enable on $test_enable"
        }
    }
    foreach kind {"scan flop" "clock gate"} {
        if {![dict exists $worst $kind]} { error "$file has no $kind pin" }
    }

    set towers [lsort [lmap cell [get_cells -quiet -filter "ref_name == $tower_name" *] { get_full_name $cell }]]
    if {![llength $towers]} { error "the top has no $tower_name instance" }
    set slews {}
    set table {}
    foreach tower $towers {
        dict for {kind record} $worst {
            dict with record {
                # Take the later edge at the pin. The pin's arrival is the
                # latest over the corners, which the slow corner sets.
                set partition_pin -Inf
                foreach side {rise fall} {
                    set value [get_property [get_pins $tower/$port] arrival_max_$side]
                    if {[string is double -strict $value] && $value < 1e3} {
                        set partition_pin [expr {max($partition_pin, $value)}]
                    }
                }
                if {$partition_pin == -Inf} {
                    fault "no scan enable reaches $tower/$port"
                    continue
                }
                set slew [get_property [get_pins $tower/$port] slew_max]
                dict set slews $tower/$port $slew
                set arrival [expr {$partition_pin + $from_port}]
                set margin [expr {$period - $shift_budget - $arrival - $setup}]
                lappend rows [dict create kind $kind pin $tower/$pin port $port edge $edge arrival $arrival \
                                  from_port $from_port partition_pin $partition_pin setup $setup margin $margin]
                lappend table [format "  %-20s %8.3f %6.3f %8.3f %7.3f %8.3f  %s" $tower/$port $partition_pin $slew \
                                   $from_port $setup $margin $kind]
            }
        }
    }
    puts [format "scan_enable: %d partitions, each with %d scan flop and %d clock gate pins of %s at %s" \
        [llength $towers] [dict get $counts "scan flop"] [dict get $counts "clock gate"] $tower_name $tower_stage]
    puts "scan_enable: a partition's pins count as the top's arrival at its pin plus the partition's own worst\
          arrival from that pin, measured on its own layout"
    puts [format "  %-20s %8s %6s %8s %7s %8s  %s" "partition pin" arrival slew inside setup margin "worst pin inside"]
    puts [join $table \n]
    set edges {}
    foreach port [lsort -unique [list scan_en $test_enable]] {
        if {![dict exists $header slew.$port]} { error "$file gives no edge at its port $port" }
        lappend edges [dict get $header slew.$port]
    }
    set inside [tcl::mathfunc::max {*}$edges]
    set outside [tcl::mathfunc::max {*}[dict values $slews]]
    if {$outside > $inside} {
        puts [format "scan_enable: the top drives the partition pins with edges up to %.3f ns, against %.3f ns at the\
                      partition's own port, so its first buffer is somewhat slower here than measured" $outside $inside]
    }
}

# Run, and write the pins and the verdict even on a failure
set rows {}
set period 0
set design $level
if {[catch run message]} {
    puts $::errorInfo
    fault "stopped: $message"
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Report the worst pins
set rows [lmap pair [lsort -real -index 0 [lmap row $rows { list [dict get $row margin] $row }]] { lindex $pair 1 }]
if {[llength $rows]} {
    puts [format "\nscan_enable: %s, worst pins of %d: budget %.3f ns + arrival + setup against %.3f ns" \
        $design [llength $rows] $shift_budget $period]
    puts [format "  %8s %8s %7s  %-10s %-4s %s" margin arrival setup kind edge pin]
    foreach row [lrange $rows 0 9] { puts [row_text $row] }
    puts ""
    set misses 0
    foreach row $rows {
        if {[dict get $row margin] < 0} { incr misses }
    }
    if {$misses} { fault "$misses pins miss the shift period" }
}
if {$test_enable ne "scan_en"} {
    puts "scan_enable: the clock gates are timed from $test_enable, as wired before the test-enable ECO; only the\
          scan flops' figures are those of scan_en"
}

# Write the pins
set status [expr {[llength $faults] ? "FAIL" : "PASS"}]
set file [open [file join $out_dir $design.tsv] w]
set slews {}
foreach port [lsort -unique [list scan_en $test_enable]] {
    if {![catch {get_property [get_ports $port] slew_max} slew]} {
        lappend slews [format "slew.%s=%.3f" $port $slew]
    }
}
puts $file [format "# level=%s stage=%s corner=slow test_enable=%s budget=%.3f period=%.3f %s" \
    $design $stage $test_enable $shift_budget $period $slews]
puts $file [join {kind pin port edge arrival_ns from_port_ns partition_pin_ns setup_ns margin_ns} \t]
foreach row $rows {
    dict with row {
        set values [list $kind $pin $port $edge]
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
    puts "scan_enable: $design: $text"
}
puts [format "scan_enable: %s %s at %s in %.1f s" $status $design $stage $seconds]
if {[llength $faults]} { exit 1 }
