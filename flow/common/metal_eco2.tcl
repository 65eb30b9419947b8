# Spare cells for the second metal-only ECO

# Free spares of one kind: spare_KIND_CLUSTER cells whose output drives nothing
proc eco2_free_spares {kind} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_${kind}_*" [$inst getName]]} continue
        set net [eco_output_net $inst]
        if {$net ne "NULL" && [eco_loads $net] > 0} continue
        lappend spares $inst
    }
    return $spares
}

proc eco2_cluster {inst kind} {
    return [string range [$inst getName] [string length "spare_${kind}_"] end]
}

proc eco2_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco2: [$inst getName] has no output"
}

# Free a spare and the nets on its pins for editing. The spare flow marks
# them dont_touch, so that no repair of release 1.3 used them.
proc eco2_release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}

# Manhattan distance in um between two points given as {x y}
proc eco2_span {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Spares with the distance from their output pin to a point, nearest first
proc eco2_by_distance {spares point} {
    set rows {}
    foreach inst $spares {
        lappend rows [list $inst [eco2_span [eco_pin_xy [eco2_output_iterm $inst]] $point]]
    }
    return [lsort -real -index 1 $rows]
}

# Centre of a block pin in um
proc eco2_bterm_xy {bterm} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# True where a net is driven by a tie cell
proc eco2_is_tie {net} {
    global kit
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Move one pin of a cell onto a net and note both nets as touched. The
# pin's old net is returned.
proc eco2_move {iterm net} {
    global eco2_touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set eco2_touched [$old getName] $old
    }
    $iterm connect $net
    dict set eco2_touched [$net getName] $net
    return $old
}

# Pins of a cell with their nets, as PIN=NET joined by commas
proc eco2_pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        lappend pins "[[$iterm getMTerm] getName]=$name"
    }
    return [join [lsort $pins] ,]
}

# Setup slack at the slow corner and hold slack at the fast corner of a pin
proc eco2_pin_slacks {pin} {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
    return [list $setup $hold]
}

# Fail where a tie cell is left without a load
proc eco2_check_ties {nets} {
    set bare 0
    foreach net $nets {
        if {[eco_loads $net] == 0} {
            puts "eco2: tie net [$net getName] has no load left"
            incr bare
        }
    }
    return $bare
}

# Write a table with a header line
proc eco2_write_table {file header rows} {
    set out [open $file w]
    puts $out [join $header "\t"]
    foreach row $rows {
        puts $out [join $row "\t"]
    }
    close $out
}

# Slew at the select pins against half of the slow library's
# default_max_transition. The modes hold scan_mode constant, which has no
# slew, so the case analysis is lifted for the measurement.
proc check_select_slews {pins wires {limit 2.5074}} {
    unset_case_analysis [get_ports scan_mode]
    set worst 0.0
    foreach pin $pins {
        set slew [expr {max([get_property [get_pins $pin] slew_max_rise], [get_property [get_pins $pin] slew_max_fall])}]
        puts [format "eco2: %s slew %.3f ns on %s wires" $pin $slew $wires]
        set worst [expr {max($worst, $slew)}]
    }
    set_case_analysis 0 [get_ports scan_mode]
    if {$worst == 0.0 || $worst > 0.5 * $limit} {
        error "eco2: the select pins' worst slew is $worst ns, against half of the library's $limit ns"
    }
}
