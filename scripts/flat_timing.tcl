# Flat timing of the top and its partitions

source flow/common/ihp-sg13g2.tcl
set_thread_count 4
set started [clock milliseconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session ${mode}_$corner
set top_name $::env(FLAT_TOP_NAME)
set tower_name $::env(FLAT_TOWER_NAME)
set faults {}

# Clock tree bounds, in ns
set crossing_bound 0.100
set readout_bound 0.300

# Most paths that one search may return. A search that reaches it fails,
# because the paths beyond it would go unseen.
set path_limit 100000

proc progress {text} {
    puts [format "flat_timing: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc fault {text} {
    lappend ::faults $text
    puts "flat_timing: fault: $text"
}

# Return every path of a search, failing where it was cut short
proc all_paths {args} {
    set ends [find_timing_paths {*}$args -group_path_count $::path_limit -endpoint_path_count $::path_limit \
                  -unique_paths_to_endpoint]
    if {[llength $ends] >= $::path_limit} {
        error "a path search reached $::path_limit paths: find_timing_paths $args"
    }
    return $ends
}

# Copy what is needed of a path end at once, because the timer frees path
# ends at its next search
proc path_record {end} {
    set record [dict create slack [expr {[$end slack] * 1e9}] side [$end min_max] role [$end check_role]]
    dict set record start [get_full_name [get_property $end startpoint]]
    dict set record stop [get_full_name [get_property $end endpoint]]
    dict set record start_port [get_property [get_property $end startpoint] is_port]
    foreach key {source target} method {source_clk target_clk} {
        set clock [$end $method]
        dict set record $key [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_property $clock name]}]
    }
    return $record
}

proc records {args} {
    lmap end [all_paths {*}$args] { path_record $end }
}

# List the nets of a parasitics file
proc spef_nets {file} {
    set ids {}
    set nets {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set net [lindex [split $line] 1]
            if {[dict exists $ids $net]} { set net [dict get $ids $net] }
            dict set nets [string map {\\ {}} $net] 1
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
            dict set ids $id $name
        }
    }
    close $channel
    return $nets
}

# Fail on each net of one level that joins two or more pins or ports but
# is missing from that level's file. The timer takes a net as annotated
# where any of its levels is, so it can't see a partition's missing wire.
proc check_coverage {file prefix ports} {
    set covered [spef_nets $file]
    set missing 0
    foreach net [get_nets -quiet $prefix*] {
        set name [string range [get_full_name $net] [string length $prefix] end]
        set ends [llength [get_pins -quiet -of_objects $net]]
        if {$name in $ports} { incr ends }
        if {$ends < 2 || [dict exists $covered $name]} continue
        incr missing
        if {$missing <= 20} { fault "net $prefix$name has no parasitics in [file tail $file]" }
    }
    if {$missing > 20} { fault "[expr {$missing - 20}] more nets of $prefix* have no parasitics" }
    return [dict size $covered]
}

proc inside {name tower} {
    string match $tower/* $name
}

# Find the register clock pin behind a path's start or end, if any
proc register_clock {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return {} }
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} { return {} }
    set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    expr {[llength $clock] ? [get_full_name [lindex $clock 0]] : ""}
}

proc data_check {record} {
    expr {![regexp {recovery|removal} [dict get $record role]]}
}

# Take the clock arrival in ns, midway between early and late
proc latency {name} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e3} {
        error "no clock arrives at $name"
    }
    expr {($early + $late) / 2}
}

proc range_text {values} {
    if {![llength $values]} { return - }
    format "%.3f..%.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Pick the largest {value from to} in size, and give the range too
proc largest {triples} {
    set ordered [lsort -real -index 0 $triples]
    set low [lindex $ordered 0]
    set high [lindex $ordered end]
    list [expr {abs([lindex $high 0]) > abs([lindex $low 0]) ? $high : $low}] [lindex $low 0] [lindex $high 0]
}

# Print a path again in full
proc report_worst {title record through} {
    puts "\nflat_timing: $title"
    set start [dict get $record start]
    set from [expr {[dict get $record start_port] ? [get_ports $start] : [get_property [get_pins $start] instance]}]
    report_checks -path_delay [dict get $record side] -from $from -through $through -to [get_pins [dict get $record stop]] \
        -format full_clock_expanded -fields {fanout slew} -digits 3
}

# Time one mode at one corner
proc run {} {
    global kit corner mode crossing_bound readout_bound top_name tower_name

    # Read this corner's libraries alone, since several corners mix delays
    progress "$mode mode at the $corner corner"
    if {![info exists kit(${corner}_libs)]} { error "the kit has no corner $corner" }
    foreach lib [concat $kit(${corner}_libs) $kit(${corner}_macro_libs)] {
        read_liberty $lib
    }

    # Link the partitions from their own netlist
    foreach lef [concat $kit(tech_lef) $kit(cell_lef) $kit(macro_lefs)] {
        read_lef $lef
    }
    read_verilog $::env(FLAT_TOWER_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design -hier $top_name
    set masters {}
    set leaves 0
    foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
        dict set masters [get_property $cell ref_name] 1
        incr leaves
    }
    foreach master [dict keys $masters] {
        if {![llength [get_lib_cells -quiet */$master]]} { error "$master is in no Liberty file of the $corner corner" }
    }

    # Find the partitions, whose modules the link may rename one by one
    set towers {}
    foreach cell [get_cells -quiet -filter "is_hierarchical == 1"] {
        if {![string match $tower_name* [get_property $cell ref_name]]} {
            error "[get_full_name $cell] is a module other than $tower_name"
        }
        lappend towers [get_full_name $cell]
    }
    set towers [lsort $towers]
    if {![llength $towers]} { error "the top has no $tower_name instance" }
    progress "linked $leaves cells with partitions $towers"

    # Read the top's parasitics, then each partition's
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tower $towers {
        read_spef -path $tower $::env(FLAT_TOWER_SPEF)
    }
    progress "read the top's parasitics and the partition's for each instance"

    # Check each level's file
    set top_ports [lmap port [get_ports *] { get_full_name $port }]
    set count [check_coverage $::env(FLAT_TOP_SPEF) "" $top_ports]
    progress "$count nets in the top's parasitics"
    set tower [lindex $towers 0]
    set tower_ports [lmap pin [get_pins $tower/*] { string range [get_full_name $pin] [string length $tower/] end }]
    set count [check_coverage $::env(FLAT_TOWER_SPEF) $tower/ $tower_ports]
    progress "$count nets in the partition's parasitics, which every instance shares"

    # Allow unannotated drivers only on nets without loads
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set counts {}
    set listed {}
    foreach line [split [string trim $text] \n] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers?\.$} $line -> count kind]} {
            dict set counts $kind $count
            dict set listed $kind {}
        } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [info exists kind]} {
            dict lappend listed $kind $pin
        } else {
            error "report_parasitic_annotation printed a line that is not understood: $line"
        }
    }
    foreach kind {unannotated {partially unannotated}} {
        if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $listed $kind]]} {
            error "report_parasitic_annotation gave no full list of $kind drivers"
        }
    }
    set dangling 0
    foreach pin [dict get $listed unannotated] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
            fault "driver $pin has loads but no parasitics"
        } else {
            incr dangling
        }
    }
    foreach pin [dict get $listed {partially unannotated}] {
        fault "driver $pin has parasitics for part of its net only"
    }
    progress "$dangling drivers without parasitics, all on nets that nothing loads"

    # Read the mode's constraints with propagated clocks
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
            error "clock [get_full_name $clock] is not propagated"
        }
    }
    progress "read [file tail $::env(FLAT_SDC)] in $mode mode"

    # Check for unconstrained endpoints. An input port that drives nothing
    # can't be timed, so it is listed and passed.
    with_output_to_variable text { set constrained [check_setup -verbose -unconstrained_endpoints] }
    set found 0
    foreach line [split [string trim $text] \n] {
        if {$line eq ""} continue
        if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> - named]} continue
        if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
            error "check_setup printed a line that is not understood: $line"
        }
        incr found
        set port [get_ports -quiet $endpoint]
        if {[llength $port] && [get_property $port direction] eq "input"
            && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            puts "flat_timing: $endpoint is an input port that drives nothing"
        } else {
            fault "endpoint $endpoint is unconstrained"
        }
    }
    if {!$constrained && !$found} { error "check_setup failed without naming an endpoint" }
    if {[info exists named] && $named != $found} { error "check_setup named $found of $named unconstrained endpoints" }

    # Report worst slack by path group
    set worst {max Inf min Inf}
    set groups {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e9}]
            dict set groups [$end path_group_name] $side $slack
            dict set worst $side [expr {min([dict get $worst $side], $slack)}]
        }
    }
    if {![dict size $groups]} { error "no path is timed" }
    puts "\nflat_timing: worst slack by path group (ns)"
    puts [format "  %-14s %9s %9s" group setup hold]
    foreach group [lsort [dict keys $groups]] {
        set row [list $group]
        foreach side {max min} {
            if {[dict exists $groups $group $side]} {
                lappend row [format %.3f [dict get $groups $group $side]]
            } else {
                lappend row -
            }
        }
        puts [format "  %-14s %9s %9s" {*}$row]
    }
    puts ""

    # Print the worst path of each group in full
    foreach group [lsort [dict keys $groups]] {
        foreach side {max min} check {setup hold} {
            if {![dict exists $groups $group $side]} continue
            set slack [dict get $groups $group $side]
            with_output_to_variable text {
                report_checks -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1 \
                    -format full_clock_expanded -fields {fanout slew} -digits 3
            }
            set printed [regexp -all -inline -line {^\s*-?\d+\.\d+\s+slack \((?:MET|VIOLATED)\)} $text]
            set printed_groups [regexp -all -inline -line {^Path Group: .*$} $text]
            if {[llength $printed] != 1 || $printed_groups ne [list "Path Group: $group"]
                || abs([lindex $printed 0 0] - $slack) > 0.0015} {
                error [format "no %s path of group %s printed with its slack of %.3f ns" $check $group $slack]
            }
            puts [format "flat_timing: worst %s path of group %s, slack %.3f ns" $check $group $slack]
            puts $text
        }
    }

    # Count failing endpoints
    set failing {}
    foreach side {max min} {
        set pins {}
        set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $::path_limit -endpoint_path_count 1]
        if {[llength $ends] >= $::path_limit} { error "more than $::path_limit endpoints fail" }
        foreach end $ends {
            if {[$end slack] < 0} { dict set pins [get_full_name [get_property $end endpoint]] 1 }
        }
        dict set failing $side [dict size $pins]
    }
    foreach side {max min} check {setup hold} {
        if {[dict get $worst $side] < 0} {
            fault [format "%s slack %.3f ns, %d endpoints failing" $check [dict get $worst $side] [dict get $failing $side]]
        }
    }
    progress [format "worst setup %.3f ns, hold %.3f ns, %d setup and %d hold endpoints failing" \
        [dict get $worst max] [dict get $worst min] [dict get $failing max] [dict get $failing min]]

    # Collect paths into and out of each partition
    set crossing {}
    set worst_crossing {}
    foreach tower $towers {
        set boundary(in) [get_pins $tower/* -filter "direction == input"]
        set boundary(out) [get_pins $tower/* -filter "direction == output"]
        foreach side {max min} {
            foreach way {in out} {
                foreach record [records -through $boundary($way) -path_delay $side] {
                    set from_inside [inside [dict get $record start] $tower]
                    set to_inside [inside [dict get $record stop] $tower]
                    if {$way eq "in" && ($from_inside || !$to_inside)} continue
                    if {$way eq "out" && (!$from_inside || $to_inside)} continue
                    if {![dict exists $worst_crossing $way $side]
                        || [dict get $record slack] < [dict get $worst_crossing $way $side record slack]} {
                        dict set worst_crossing $way $side [dict create record $record through $boundary($way)]
                    }
                    if {$side eq "max"} { lappend crossing [list $way $tower $record] }
                }
            }
        }
    }
    if {![llength $crossing]} { error "no path crosses a partition boundary" }

    # Report the worst path of each kind
    set crossing_worst {max Inf min Inf}
    foreach way {in out} kind {"into a partition" "out of a partition"} {
        foreach side {max min} check {setup hold} {
            if {![dict exists $worst_crossing $way $side]} { error "no $check path runs $kind" }
            set record [dict get $worst_crossing $way $side record]
            set slack [dict get $record slack]
            dict set crossing_worst $side [expr {min([dict get $crossing_worst $side], $slack)}]
            report_worst [format "worst %s path %s, slack %.3f ns" $check $kind $slack] $record \
                [dict get $worst_crossing $way $side through]
        }
    }
    progress [format "%d setup paths cross a partition boundary, worst setup %.3f ns, hold %.3f ns" \
        [llength $crossing] [dict get $crossing_worst max] [dict get $crossing_worst min]]

    # Check clock pin slew where the constraints limit it
    set file [open $::env(FLAT_SDC)]
    set limits {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            if {![regexp {\s(\d+\.?\d*|\.\d+)(\s|$)} $line -> limit]} { error "no limit read from: $line" }
            lappend limits $limit
        }
    }
    close $file
    if {![llength $limits]} {
        puts "flat_timing: no clock-path slew limit is set (set_max_transition -clock_path), so clock pin slew is not reported"
    } else {
        set limit [tcl::mathfunc::min {*}$limits]
        set slowest 0.0
        set slowest_pin {}
        foreach pin [all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew > $slowest} {
                set slowest $slew
                set slowest_pin [get_full_name $pin]
            }
        }
        puts [format "flat_timing: clock pin slew at most %.3f ns (%s) against a limit of %.3f ns" $slowest $slowest_pin $limit]
        if {$slowest > $limit} {
            fault [format "clock pin slew %.3f ns at %s over the limit of %.3f ns" $slowest $slowest_pin $limit]
        }
    }

    # Drop the derates before measuring arrivals, or they put a tenth of the
    # latency between any two trees
    unset_timing_derate

    # Measure clk_core at both ends of each boundary path
    set ports {}
    set far {}
    set skews {}
    set other_clocks 0
    foreach item $crossing {
        lassign $item way tower record
        if {![data_check $record]} continue
        if {[dict get $record source] ne "clk_core" || [dict get $record target] ne "clk_core"} {
            incr other_clocks
            continue
        }
        set launch [register_clock [dict get $record start]]
        set capture [register_clock [dict get $record stop]]
        lassign [expr {$way eq "in" ? [list $capture $launch] : [list $launch $capture]}] port other
        if {$port ne ""} { dict set ports $tower $port [latency $port] }
        if {$other ne ""} { dict set far $other [latency $other] }
        if {$launch ne "" && $capture ne ""} {
            lappend skews [list [expr {[latency $launch] - [latency $capture]}] $launch $capture]
        }
    }
    if {$other_clocks} { puts "flat_timing: $other_clocks paths across a boundary run between other clocks" }

    # Report insertion by group and the worst boundary skew
    puts "\nflat_timing: clk_core insertion at the registers of paths across partition boundaries (ns)"
    puts [format "  %-28s %9s %9s %9s" group registers min max]
    set all_ports {}
    foreach tower $towers {
        if {![dict exists $ports $tower]} { error "$tower has no port register on a clk_core path" }
        set times [dict values [dict get $ports $tower]]
        lappend all_ports {*}$times
        puts [format "  %-28s %9d %9.3f %9.3f" "$tower port registers" [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set times [dict values $far]
    if {![llength $times]} { error "no register outside the partitions lies on a boundary path" }
    puts [format "  %-28s %9d %9.3f %9.3f" "registers on the other side" [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    if {![llength $skews]} { error "no register path crosses a partition boundary" }
    lassign [largest $skews] boundary_skew low high
    puts [format "flat_timing: launch less capture at %d register paths across a boundary: %+.3f to %+.3f ns, worst %+.3f ns from %s to %s" \
        [llength $skews] $low $high {*}$boundary_skew]

    # Compare the two trees at every path between them, core less readout
    set pairs {}
    foreach {from to} {clk_core clk_ro clk_ro clk_core} {
        foreach record [records -from [all_registers -clock $from -clock_pins] -to [all_registers -clock $to -data_pins] \
                            -path_delay max] {
            if {[dict get $record source] ne $from || [dict get $record target] ne $to || ![data_check $record]} continue
            set launch [register_clock [dict get $record start]]
            set capture [register_clock [dict get $record stop]]
            if {$launch eq "" || $capture eq ""} continue
            set skew [expr {[latency $launch] - [latency $capture]}]
            if {$from eq "clk_ro"} { set skew [expr {-$skew}] }
            lappend pairs [list $skew $launch $capture]
        }
    }
    if {![llength $pairs]} { error "no register path runs between clk_core and clk_ro" }
    lassign [largest $pairs] crossing_skew low high
    puts [format "flat_timing: clk_core less clk_ro at %d crossing paths: %+.3f to %+.3f ns, worst %+.3f ns from %s to %s" \
        [llength $pairs] $low $high {*}$crossing_skew]
    # Hold the balance at every corner
    if {abs([lindex $crossing_skew 0]) > $crossing_bound} {
        fault [format "clk_core and clk_ro differ by %+.3f ns at a crossing, over %.3f ns" [lindex $crossing_skew 0] $crossing_bound]
    }

    # Measure the readout tree at registers on top ports
    set readout {}
    foreach record [records -from [all_inputs] -to [all_registers -clock clk_ro -data_pins] -path_delay max] {
        if {[dict get $record target] ne "clk_ro" || ![data_check $record]} continue
        set pin [register_clock [dict get $record stop]]
        if {$pin ne ""} { dict set readout $pin [latency $pin] }
    }
    foreach record [records -from [all_registers -clock clk_ro -clock_pins] -to [all_outputs] -path_delay max] {
        if {[dict get $record source] ne "clk_ro"} continue
        set pin [register_clock [dict get $record start]]
        if {$pin ne ""} { dict set readout $pin [latency $pin] }
    }
    if {![dict size $readout]} { error "no clk_ro register lies on a port path" }
    set times [lsort -real -stride 2 -index 1 $readout]
    lassign [lrange $times 0 1] earliest_pin earliest
    lassign [lrange $times end-1 end] latest_pin latest
    set readout_spread [expr {$latest - $earliest}]
    puts [format "flat_timing: clk_ro at %d port registers: %.3f ns (%s) to %.3f ns (%s), spread %.3f ns" \
        [dict size $readout] $earliest $earliest_pin $latest $latest_pin $readout_spread]
    if {$readout_spread > $readout_bound} {
        fault [format "clk_ro spreads %.3f ns over its port registers, over %.3f ns" $readout_spread $readout_bound]
    }

    return [list \
        [format %.3f [dict get $worst max]] [format %.3f [dict get $worst min]] \
        [format %.3f [dict get $crossing_worst max]] [format %.3f [dict get $crossing_worst min]] \
        [dict get $failing max]/[dict get $failing min] \
        [range_text $all_ports] [range_text [dict values $far]] \
        [format %+.3f [lindex $boundary_skew 0]] [format %+.3f [lindex $crossing_skew 0]] [format %.3f $readout_spread]]
}

# Run, and write the summary row even on a failure
set row [lrepeat 10 -]
if {[catch run message]} {
    fault "stopped: $message"
} else {
    set row $message
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set status [expr {[llength $faults] ? "FAIL" : "PASS"}]
set file [open $::env(FLAT_ROW) w]
puts $file [join [list $mode $corner {*}$row [format %.0f $seconds] $status] " "]
close $file
foreach text $faults {
    puts "flat_timing: $session: $text"
}
puts [format "flat_timing: %s %s in %.1f s" $status $session $seconds]
if {[llength $faults]} { exit 1 }
