# Layout targets of a final database

set root [file normalize [file join [file dirname [info script]] ..]]
set kind $::env(TARGETS_KIND)
set level $::env(TARGETS_LEVEL)
set database $::env(TARGETS_DB)
set passed 0
set failed 0

proc pass {text} {
    global passed
    puts "pass $text"
    incr passed
}

proc fail {text} {
    global failed
    puts "FAIL $text"
    incr failed
}

proc check {ok text} {
    if {$ok} { pass $text } else { fail $text }
}

# Load the level's settings. The partition's outline is chosen by its name.
if {$kind eq "partition"} {
    set ::env(DESIGN_NAME) $level
    source [file join $root flow common ihp-sg13g2.tcl]
    source [file join $root flow tpg_tower config.tcl]
    set views {}
} elseif {$kind eq "top"} {
    source [file join $root flow hcal_tpg settings.tcl]
    if {$top_name ne $level} {
        puts "check_targets: the top's settings are for $top_name, not $level"
        exit 2
    }
    set views [list $paths(tower_lef)]
} else {
    puts "check_targets: unknown kind of level $kind"
    exit 2
}
set_thread_count 4

# Read the database, or an edited DEF copy of it on the kit's views
puts "check_targets: reading $database"
if {[file extension $database] eq ".def"} {
    foreach lef [concat [list $kit(tech_lef) $kit(cell_lef)] $kit(macro_lefs) $views] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "check_targets: $database holds no $level block"
    exit 2
}
set units [expr {double([$block getDefUnits])}]

proc microns {value} {
    global units
    expr {$value / $units}
}

# Utilization of the partition's core by every cell but the flow's fill
# cells. Decap cells share the fill cells' LEF class and count as cells.
proc check_utilization {} {
    global block utilization fill_cells
    set tolerance $::env(TARGETS_UTILIZATION_TOLERANCE)
    set area 0.0
    set counted 0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $fill_cells} {
            incr fill
            continue
        }
        incr counted
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used [expr {100.0 * $area / $core_area}]
    set low [expr {100.0 * $utilization - $tolerance}]
    set high [expr {100.0 * $utilization + $tolerance}]
    puts [format "check_targets: %d cells and macros, %.0f um2 on a core of %.0f um2, %d fill cells left out" \
        $counted $area $core_area $fill]
    check [expr {$used >= $low && $used <= $high}] \
        [format "utilization: %.2f%% (%.1f to %.1f%%)" $used $low $high]
}

# Die outline, partition stack, channels and margins of the top
proc check_floorplan {} {
    global block plan grid
    set low $::env(TARGETS_ASPECT_MIN)
    set high $::env(TARGETS_ASPECT_MAX)

    # Die shape
    set die [$block getDieArea]
    set corners [llength [lsort -unique [[$block getDieAreaPolygon] getPoints]]]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    set aspect [expr {$width / $height}]
    check [expr {$corners == 4 && $width > $height && $aspect >= $low && $aspect <= $high}] \
        [format "die: %.2f x %.2f um, %d corners, aspect %.3f (rectangle, wider than high, %.2f to %.2f)" \
            $width $height $corners $aspect $low $high]

    # Partition stack
    set towers [towers]
    set names [lmap inst $towers { $inst getName }]
    set order [lmap inst [by_height $towers] { $inst getName }]
    check [expr {[llength $names] == 4 && $order eq $names}] \
        "partitions: [join $order {, }] from south to north (u_tower0 to u_tower3)"

    # Channels between neighbours
    foreach south [lrange $towers 0 end-1] north [lrange $towers 1 end] {
        set gap [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
        check [expr {$gap <= $plan(channel) + 1e-6}] \
            [format "channel %s to %s: %.2f um (at most %.2f um)" \
                [$south getName] [$north getName] $gap $plan(channel)]
    }

    # Margins to the die edges, each rounded up to the placement grid by the flow
    set xs [lmap inst $towers { [$inst getBBox] xMin }]
    set first [[lindex $towers 0] getBBox]
    set last [[lindex $towers end] getBBox]
    set margins [list \
        south [microns [expr {[$first yMin] - [$die yMin]}]] $plan(edge) $grid(y) \
        north [microns [expr {[$die yMax] - [$last yMax]}]] $plan(edge) $grid(y) \
        west [microns [expr {[tcl::mathfunc::min {*}$xs] - [$die xMin]}]] $plan(west) $grid(x)]
    foreach {side margin planned step} $margins {
        set ceiling [expr {$planned + $step}]
        check [expr {$margin >= $planned - 1e-6 && $margin < $ceiling - 1e-6}] \
            [format "%s margin: %.2f um (%.2f um, below %.2f um)" $side $margin $planned $ceiling]
    }
}

# Write every supply shape for the current density check, in database units.
# Pins count as wires, because the drop analysis turns the level's supply pins
# into wires and runs current through the pins of cells and macros.
proc write_supply_shapes {path} {
    global block
    set out [open $path w]
    puts $out "units [$block getDefUnits]"
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]

        # Special wires and vias
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    puts $out [list wire $name [[$sbox getTechLayer] getName] \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    incr count
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }

                # Count the cuts, and keep the enclosures as wires
                set origin [$via getBBox]
                set dx [expr {[$sbox xMin] - [$origin xMin]}]
                set dy [expr {[$sbox yMin] - [$origin yMin]}]
                set cut ""
                set cuts 0
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        set cut [$layer getName]
                        incr cuts
                    } else {
                        puts $out [list wire $name [$layer getName] [expr {[$box xMin] + $dx}] \
                            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                        incr count
                    }
                }
                puts $out [list via $name $cut [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $cuts]
                incr count
            }
        }

        # Level pins
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    puts $out [list pin $name [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    incr count
                }
            }
        }

        # Pins of the cells, SRAMs and partitions
        foreach iterm [$net getITerms] {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer box
                puts $out [list pin $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                incr count
            }
        }
    }
    close $out
    puts "check_targets: wrote $count supply shapes to $path"
}

if {$kind eq "partition"} {
    check_utilization
} else {
    check_floorplan
}
if {[info exists ::env(TARGETS_SHAPES)] && $::env(TARGETS_SHAPES) ne ""} {
    write_supply_shapes $::env(TARGETS_SHAPES)
}

puts "check_targets: $level, $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
