# Clock tree slew

source flow/common/ihp-sg13g2.tcl
set_thread_count 4
set started [clock milliseconds]
set level $::env(CLOCK_SLEW_LEVEL)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set database $::env(CLOCK_SLEW_DB)
set views $::env(CLOCK_SLEW_VIEWS)
set parasitics $::env(CLOCK_SLEW_PARASITICS)
set session ${level}_${mode}_$corner
set faults {}

# Pins printed as the worst of a session
set shown 10

proc progress {text} {
    puts [format "clock_slew: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
}

proc fault {text} {
    lappend ::faults $text
    puts "clock_slew: fault: $text"
}

proc input_file {path} {
    if {![file isfile $path]} { error "$path is missing" }
    return $path
}

proc clock_names {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}

proc late_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || max($rise, $fall) > 1e3} {
        error "the timer gives no slew at [get_full_name $pin]"
    }
    expr {max($rise, $fall)}
}

# Name the kind of cell that a pin belongs to
proc pin_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_property $pin instance]
    foreach {property kind} {is_clock_gate gate is_buffer buffer is_inverter inverter is_memory macro is_macro macro
                             is_sequential register} {
        if {[get_property $cell $property]} { return $kind }
    }
    return other
}

proc pin_cell {pin} {
    if {[get_property $pin is_port]} { return port }
    return [get_property [get_property $pin instance] ref_name]/[get_property [get_property $pin liberty_port] name]
}

# Read the clock-path slew limit of each clock from the constraints as the
# timer holds them. A limit without -clock_path or -data_path covers both.
proc clock_path_limits {file} {
    write_sdc -digits 6 $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set limits {}
    foreach line [split $text \n] {
        if {![string match set_max_transition* $line]} continue
        if {![string match {*\[get_clocks *} $line]} continue
        if {![regexp {^set_max_transition((?:\s+-\w+)*)\s+(\S+)\s+\[get_clocks \{([^\}]+)\}\]$} $line -> options value names]
            || ![string is double -strict $value]} {
            error "the timer's constraints hold a slew limit that is not understood: $line"
        }
        if {[string match *-data_path* $options] && ![string match *-clock_path* $options]} continue
        foreach name $names {
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
        }
    }
    return $limits
}

# Tell whether a pin drives its net. A port of the level drives it from
# outside, so an input port is a driver.
proc drives {pin} {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port]} { return [expr {$direction in {input inout}}] }
    expr {$direction in {output inout tristate}}
}

# Follow one clock from its sources through nets and through every cell
# that passes it on, and return the pins it reaches
proc clock_network {clock} {
    set name [get_name $clock]
    set pending [get_property $clock sources]
    set reached {}
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set full [get_full_name $pin]
        if {[dict exists $reached $full]} continue
        dict set reached $full $pin
        if {[drives $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach load [get_pins -of_objects $net] {
                if {$load ne $pin && $name in [clock_names $load]} { lappend pending $load }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] ne "input"} {
                    error "clock $name leaves the level at port [get_full_name $port], whose slew is not read"
                }
            }
        } elseif {![get_property $pin is_port]} {
            if {![llength [get_property $pin liberty_port]]} { error "$full has no timing model" }
            foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
                if {$name in [clock_names $output]} { lappend pending $output }
            }
        }
    }
    return [dict values $reached]
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    set rank [expr {max(1, int(ceil($share * [llength $sorted])))}]
    lindex $sorted [expr {$rank - 1}]
}

# Measure one level in one mode at one corner
proc run {} {
    global kit level mode corner database views parasitics session shown

    # Read this corner's libraries alone
    progress "$level in $mode mode at the $corner corner"
    if {![info exists kit(${corner}_libs)]} { error "the kit has no corner $corner" }
    foreach lib [concat $kit(${corner}_libs) $kit(${corner}_macro_libs)] {
        read_liberty [input_file $lib]
    }
    if {$views ne ""} {
        read_liberty [input_file [string map [list % $corner] $views]]
    }

    # Load the final layout with sign-off's parasitics of the corner
    read_db [input_file $database]
    set block [ord::get_db_block]
    if {[$block getName] ne $level} { error "$database holds [$block getName], not $level" }
    set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    read_spef [input_file $parasitics/[dict get $names $corner].spef]
    progress "read $database and the sign-off parasitics of $corner"

    # Read the mode's constraints with propagated clocks
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc [input_file $::env(CLOCK_SLEW_SDC)]
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
            error "clock [get_name $clock] is not propagated"
        }
    }
    progress "read [file tail $::env(CLOCK_SLEW_SDC)] in $mode mode"

    # Take the limits as the timer holds them
    set limits [clock_path_limits [file rootname $::env(CLOCK_SLEW_ROW)].sdc]
    if {![dict size $limits]} { error "no clock-path slew limit is set (set_max_transition -clock_path)" }
    dict for {name limit} $limits {
        progress [format "clock-path slew limit of %s is %.3f ns" $name $limit]
    }

    # List the drivers without parasitics
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [split [string trim $text] \n] {
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers?\.$} $line]} continue
        if {![regexp {^\s+(\S+)$} $line -> pin]} {
            error "report_parasitic_annotation printed a line that is not understood: $line"
        }
        dict set unannotated $pin 1
    }

    # Walk each clock and read the slew at every pin it reaches
    set slews {}
    set over {}
    set tightest Inf
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[get_property $clock is_virtual]} continue
        if {![dict exists $limits $name]} {
            fault "clock $name has no clock-path slew limit"
            continue
        }
        set limit [dict get $limits $name]
        set tightest [expr {min($tightest, $limit)}]
        set pins [clock_network $clock]
        set sources [llength [get_property $clock sources]]
        if {[llength $pins] <= $sources} {
            fault "clock $name reaches no pin beyond its source"
            continue
        }
        set values {}
        set kinds {}
        set worst {0.0 -}
        foreach pin $pins {
            set full [get_full_name $pin]
            set slew [late_slew $pin]
            lappend values $slew
            dict incr kinds [pin_kind $pin]
            if {$slew > [lindex $worst 0]} { set worst [list $slew $full] }
            if {![dict exists $slews $full] || [lindex [dict get $slews $full] 0] < $slew} {
                dict set slews $full [list $slew $name $limit [pin_cell $pin]]
            }
            if {$slew > $limit} { dict set over $full [list $slew $name $limit] }
            if {[drives $pin] && [dict exists $unannotated $full]} {
                fault "clock net driver $full has no parasitics or only part of them"
            }
        }
        set kinds [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] { string cat "$count $kind" }] ", "]
        progress [format "%s: %d pins read (%s)" $name [llength $pins] $kinds]
        progress [format "%s: worst %.3f ns at %s, 99th percentile %.3f ns, limit %.3f ns" \
            $name {*}$worst [percentile $values 0.99] $limit]
    }
    if {![dict size $slews]} { error "no clock pin was read" }

    # Print the worst pins
    set ranked [lsort -real -decreasing -stride 2 -index {1 0} $slews]
    puts "\nclock_slew: worst clock pins of $session (ns)"
    puts [format "  %8s %8s  %-10s %-28s %s" slew limit clock cell pin]
    foreach {full record} [lrange $ranked 0 [expr {2 * $shown - 1}]] {
        lassign $record slew name limit cell
        puts [format "  %8.3f %8.3f  %-10s %-28s %s" $slew $limit $name $cell $full]
    }
    puts ""

    # Fail on every pin over its limit
    set count 0
    foreach {full record} [lsort -real -decreasing -stride 2 -index {1 0} $over] {
        incr count
        if {$count <= 20} { fault [format "slew %.4f ns at %s on %s, over the limit of %.4f ns" {*}[linsert $record 1 $full]] }
    }
    if {$count > 20} { fault "[expr {$count - 20}] more clock pins are over their limit" }

    set values [lmap {full record} $slews { lindex $record 0 }]
    lassign [lindex $ranked 1] worst_all
    set worst_pin [lindex $ranked 0]
    progress [format "%d clock pins, worst %.3f ns at %s, 99th percentile %.3f ns, %d over the limit" \
        [dict size $slews] $worst_all $worst_pin [percentile $values 0.99] [dict size $over]]
    return [list [dict size $slews] [format %.3f $worst_all] [format %.3f [percentile $values 0.99]] \
        [format %.3f $tightest] [dict size $over] $worst_pin]
}

# Run, and write the summary row even on a failure
set row {- - - - - -}
if {[catch run message]} {
    fault "stopped: $message"
} else {
    set row $message
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set status [expr {[llength $faults] ? "FAIL" : "PASS"}]
set file [open $::env(CLOCK_SLEW_ROW) w]
puts $file [join [list $level $mode $corner {*}[lrange $row 0 end-1] [format %.0f $seconds] $status [lindex $row end]] " "]
close $file
foreach text $faults {
    puts "clock_slew: $session: $text"
}
puts [format "clock_slew: %s %s in %.1f s" $status $session $seconds]
if {[llength $faults]} { exit 1 }
