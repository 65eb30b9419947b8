# Metal-only ECO helpers

# Repeaters of a tree: buffers and inverters with one output
proc eco_is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco_is_inverter {inst} {
    return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc eco_is_test_enable {iterm} {
    global kit
    return [expr {[[[$iterm getInst] getMaster] getName] eq $kit(clock_gate)
                  && [[$iterm getMTerm] getName] eq "SCE"}]
}

# Loads of a net: input pins and output ports
proc eco_loads {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { incr count }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# True where every load below a net, through repeaters, is a test-enable pin
proc eco_only_test_enables {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { return 0 }
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[eco_is_test_enable $iterm]} continue
        if {[eco_is_repeater $inst] && [eco_output_net $inst] ne "NULL"} {
            if {[eco_only_test_enables [eco_output_net $inst]]} continue
        }
        return 0
    }
    return [expr {$loads > 0}]
}

# Inputs to move off a tree, each with the polarity of its net: every
# repeater whose loads are test-enable pins alone, at the highest such
# point, and every test-enable pin on a net that has other loads
proc eco_test_enable_moves {net polarity} {
    set moves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[eco_is_test_enable $iterm]} {
            lappend moves [list $iterm $polarity]
            continue
        }
        if {![eco_is_repeater $inst] || [eco_output_net $inst] eq "NULL"} continue
        set below [eco_output_net $inst]
        if {[eco_only_test_enables $below]} {
            lappend moves [list $iterm $polarity]
            continue
        }
        set next [expr {[eco_is_inverter $inst] ? !$polarity : $polarity}]
        lappend moves {*}[eco_test_enable_moves $below $next]
    }
    return $moves
}

# Nets of a repeater tree with their polarity
proc eco_tree_nets {net polarity} {
    set nets [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![eco_is_repeater $inst] || [eco_output_net $inst] eq "NULL"} continue
        set next [expr {[eco_is_inverter $inst] ? !$polarity : $polarity}]
        lappend nets {*}[eco_tree_nets [eco_output_net $inst] $next]
    }
    return $nets
}

# Pin place in um
proc eco_pin_xy {iterm} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Shortest Manhattan distance from a pin to any pin of a net, in um
proc eco_distance {iterm net} {
    lassign [eco_pin_xy $iterm] x y
    set best 1e9
    foreach other [$net getITerms] {
        lassign [eco_pin_xy $other] ox oy
        set best [expr {min($best, abs($x - $ox) + abs($y - $oy))}]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            set units [[ord::get_db_block] getDbUnitsPerMicron]
            set ox [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set oy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            set best [expr {min($best, abs($x - $ox) + abs($y - $oy))}]
        }
    }
    return $best
}

# Name of a pin as the netlist writes it
proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Remove the wires of the touched nets, so that the router lays them anew
proc eco_unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Fail where a repeater of a tree is left without a load
proc eco_check_loads {net} {
    set bare 0
    foreach entry [eco_tree_nets $net 0] {
        set tree_net [lindex $entry 0]
        if {[eco_loads $tree_net] == 0 && [llength [$tree_net getBTerms]] == 0} {
            puts "eco: net [$tree_net getName] has no load"
            incr bare
        }
    }
    return $bare
}

# Count the cells by master, for the comparison before and after
proc eco_cell_census {} {
    set census {}
    foreach inst [[ord::get_db_block] getInsts] {
        set key "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        lappend census $key
    }
    return [lsort $census]
}

# Write the moves and the spares used, one row a pin
proc eco_write_moves {file moves} {
    set out [open $file w]
    puts $out "# pin\tfrom_net\tto_net\tdistance_um"
    foreach move $moves {
        puts $out [join $move "\t"]
    }
    close $out
}

proc eco_write_spares {file rows} {
    set out [open $file w]
    puts $out "instance\tkind\tmaster\tpins"
    foreach row $rows {
        puts $out [join $row "\t"]
    }
    close $out
}
