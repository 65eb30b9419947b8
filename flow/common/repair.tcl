# Hold repair and tie cells

# Repair hold with the kit's delay cells, which stay barred from every other
# step. A delay cell gives several times the delay of a buffer of its area,
# so a hold path needs one or two in place of a chain of buffers.
proc repair_hold {margin} {
    global kit
    unset_dont_use $kit(hold_cells)
    repair_timing -hold -hold_margin $margin
    set_dont_use $kit(hold_cells)
}

# Repair hold on the extracted wires only at the ends below the margin. The
# tool settings can tell the repair to keep nothing in hand at ends that
# already meet it, which would otherwise be padded too.
proc eco_hold_repair {margin} {
    global kit
    set options {}
    if {[info exists ::eco_hold_options]} {
        lappend options {*}$::eco_hold_options
    }
    unset_dont_use $kit(hold_cells)
    repair_timing -hold -hold_margin $margin {*}$options
    set_dont_use $kit(hold_cells)
}

# Let one tie cell serve the tied pins near it
proc share_ties {} {
    global kit
    foreach tie [list $kit(tie_high) $kit(tie_low)] {
        lassign $tie cell pin
        share_tie_cells [lindex [get_lib_pins */$cell/$pin] 0] -max_fanout $kit(tie_fanout) \
            -max_wire_length $kit(tie_wire) -max_wire_share 0.5
    }
}

# Let one tie cell serve several nearby inputs of one macro. Every repair of
# the resizer gives each macro input a tie of its own again, so this runs
# after the last repair, inside an incremental global route. A group takes pins in order along the macro's
# edge while it spans no more wire than the pins' own capacitance, counted at
# the smallest macro input, and holds at most the fanout limit.
proc share_macro_ties {} {
    global kit
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set per_pin [expr {round($kit(tie_macro_wire) * $units)}]
    set removed 0
    foreach tie [list $kit(tie_high) $kit(tie_low)] {
        set cell [lindex $tie 0]
        set loads {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $cell} continue
            set output [$inst findITerm [lindex $tie 1]]
            set net [$output getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set sinks [lmap iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                set iterm
            }]
            if {[llength $sinks] != 1} continue
            set sink [lindex $sinks 0]
            set macro [$sink getInst]
            if {![[$macro getMaster] isBlock]} continue
            set box [$sink getBBox]
            lappend loads [list [$macro getName] [$box xCenter] [$box yCenter] $inst $net $sink]
        }
        set loads [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $loads]]]
        set groups {}
        set group {}
        foreach load $loads {
            lassign $load macro x y
            if {[llength $group]} {
                lassign [lindex $group 0] first x0 y0
                set span [expr {abs($x - $x0) + abs($y - $y0)}]
                set count [expr {[llength $group] + 1}]
                if {$macro ne $first || $count > $kit(tie_fanout) || $span > $per_pin * $count} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $load
        }
        if {[llength $group]} {
            lappend groups $group
        }
        foreach group $groups {
            set keep [lindex $group 0 4]
            foreach load [lrange $group 1 end] {
                lassign $load macro x y inst net sink
                $sink disconnect
                $sink connect $keep
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            set wire [$keep getWire]
            if {[llength $group] > 1 && $wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "ties: $cell serves [llength $loads] macro inputs with [llength $groups] cells"
    }
    return $removed
}

# Place, size and orientation of every cell, to find what an ECO changed
proc eco_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Repair setup on the extracted wires with sizes and buffers alone. The
# cells marked not to be touched, the spares among them, stay as they are.
proc eco_setup_repair {margin {options {}}} {
    if {[info exists ::eco_setup_options]} {
        lappend options {*}$::eco_setup_options
    }
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$options
}

# Legalize the cells that an edit added, resized or moved, with every other
# cell locked where it stands, and take the wires off their nets so that the
# router lays them anew. Returns the changed cells.
proc eco_legalize {before} {
    set block [ord::get_db_block]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    return $changed
}
