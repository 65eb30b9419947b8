# Flow checks

# Read the constraints and fail on any query that matches nothing
proc read_sdc_strict {file} {
    set ::sdc_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::sdc_misses "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error $message
    }
    foreach miss $::sdc_misses {
        puts "check: $file matches nothing with: $miss"
    }
    if {[llength $::sdc_misses]} {
        error "check: [llength $::sdc_misses] constraints match nothing"
    }
}

# Fail on endpoints, ports or registers that no constraint reaches. A level
# whose ports are bounded by set_max_delay alone names the checks that apply.
proc check_constrained {{checks {}}} {
    if {![llength $checks]} {
        set checks {-no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    }

    # Spare flops have their clock pins tied, so they stand outside the
    # unclocked-register check, and every other register must have a clock
    set spares [llength [get_cells -quiet spare_flop_*]]
    if {$spares && "-no_clock" in $checks} {
        set checks [lsearch -all -inline -not -exact $checks -no_clock]
        set unclocked 0
        foreach pin [all_registers -clock_pins] {
            if {[llength [get_property $pin clocks]]} continue
            set name [get_full_name $pin]
            if {[string match spare_flop_*/CLK $name]} continue
            puts "check: register clock pin $name has no clock"
            incr unclocked
        }
        if {$unclocked} {
            error "check: $unclocked register clock pins have no clock"
        }
        puts "check: every register has a clock, but for $spares spare flops"
    }
    if {![check_setup -verbose {*}$checks]} {
        error "check: some endpoints, ports or registers are unconstrained"
    }
    puts "check: every endpoint is constrained"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping
proc check_macros {orientation} {
    global kit
    set block [ord::get_db_block]
    set grid [expr {round($kit(grid) * [$block getDefUnits])}]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "check: macro $name is not fixed"
            incr faults
        }
        if {$x % $grid || $y % $grid} {
            puts "check: macro $name is off the manufacturing grid"
            incr faults
        }
        if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr faults
        }
        if {[$inst getOrient] ne $orientation} {
            puts "check: macro $name is turned [$inst getOrient], not $orientation"
            incr faults
        }
        foreach {other xl yl xh yh} $boxes {
            if {$x < $xh && $xl < [$box xMax] && $y < $yh && $yl < [$box yMax]} {
                puts "check: macros $name and $other overlap"
                incr faults
            }
        }
        lappend boxes $name $x $y [$box xMax] [$box yMax]
    }
    if {$faults} {
        error "check: $faults macro faults"
    }
    puts "check: [expr {[llength $boxes] / 5}] macros are legal"
}

# Fail on a supply pin without a net, or a grid that falls apart
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                incr open
            }
        }
    }
    if {$open} {
        error "check: $open supply pins are unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net -floorplanning
    }
    puts "check: supplies [join $nets {, }] are connected"
}
