# Cells and area by RTL unit

# Stop with a message
proc fail {text} {
    puts "unit_area: FAIL $text"
    exit 1
}

# Fail on a missing or empty input
proc input_file {path what} {
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        fail "$what '$path' is missing or empty"
    }
    return $path
}

# Compare two sums within the rounding of their terms
proc near {a b count} {
    expr {abs($a - $b) <= 0.01 + 0.001 * $count}
}

# Read a cell usage report into a dict of modules, each with its cells (count
# and area by master), submodules and chip area
proc report_modules {path} {
    set modules {}
    set module ""
    set number 0
    set channel [open [input_file $path report]]
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^=== (.+) ===$} $line -> name]} {
            if {$module ne "" && ![dict exists $modules $module chip]} {
                fail "$path:$number: section $module ends without its chip area"
            }
            set module $name
            if {[dict exists $modules $module]} {
                fail "$path:$number: section $module appears twice"
            }
            dict set modules $module {masters {} submodules {}}
        } elseif {[regexp {^\s*$} $line]} {
        } elseif {$module eq ""} {
            fail "$path:$number: line before the first section: $line"
        } elseif {[regexp {^\s+\d+\s+-\s+(ports|port bits|submodules)$} $line]} {
        } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+cells$} $line -> count area]} {
            dict set modules $module cells $count
            dict set modules $module area $area
        } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area master]} {
            dict set modules $module masters $master [list $count $area]
        } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count submodule]} {
            dict set modules $module submodules $submodule $count
        } elseif {[regexp {^\s+Chip area for (?:top )?module '\\?(.+)': ([0-9.]+)$} $line -> name area]} {
            if {$name ne $module && $module ne "design hierarchy"} {
                fail "$path:$number: chip area of $name in section $module"
            }
            dict set modules $module chip $area
        } elseif {[regexp {^\s+of which used for sequential elements: [0-9.]+ \([0-9.]+%\)$} $line]} {
        } else {
            fail "$path:$number: unparsed line: $line"
        }
    }
    close $channel
    if {$module eq ""} {
        fail "$path holds no section"
    }
    if {![dict exists $modules $module chip]} {
        fail "$path: section $module ends without its chip area"
    }

    # Check each section's sums against its own totals
    dict for {module content} $modules {
        if {![dict exists $content cells]} {
            fail "$path: section $module has no cell count"
        }
        set count 0
        set area 0.0
        dict for {master figures} [dict get $content masters] {
            incr count [lindex $figures 0]
            set area [expr {$area + [lindex $figures 1]}]
        }
        if {$count != [dict get $content cells]
            || ![near $area [dict get $content area] $count]
            || ![near $area [dict get $content chip] $count]} {
            fail "$path: section $module sums to $count cells and $area um2, against [dict get $content cells] and [dict get $content area]"
        }
    }
    return $modules
}

# Read the leaf cells and submodule instances of each module of a netlist
proc netlist_modules {path} {
    set modules {}
    set module ""
    set state outside
    set number 0
    set channel [open [input_file $path netlist]]
    while {[gets $channel line] >= 0} {
        incr number
        switch $state {
            outside {
                if {[regexp {^module\s+([^\s(]+)\s*\(} $line -> module]} {
                    dict set modules $module {}
                    set state [expr {[regexp {\);\s*$} $line] ? "inside" : "header"}]
                } elseif {![regexp {^\s*$|^/\*.*\*/$} $line]} {
                    fail "$path:$number: unparsed line: $line"
                }
            }
            header {
                if {[regexp {\);\s*$} $line]} {
                    set state inside
                }
            }
            inside {
                if {[regexp {^endmodule$} $line]} {
                    set state outside
                } elseif {[regexp {^\s+(input|output|inout|wire|assign)\s.*;$} $line]} {
                } elseif {[regexp {^\s+(\S+)\s+(\\\S+ |\S+)\s*\($} $line -> type]} {
                    set types [dict get $modules $module]
                    dict incr types $type
                    dict set modules $module $types
                    set state instance
                } elseif {![regexp {^\s*$} $line]} {
                    fail "$path:$number: unparsed line: $line"
                }
            }
            instance {
                if {[regexp {^\s+\);$} $line]} {
                    set state inside
                }
            }
        }
    }
    close $channel
    if {$state ne "outside"} {
        fail "$path ends inside module $module"
    }
    return $modules
}

# Find the cells of Liberty files, and those that hold a flip-flop or latch
proc liberty_cells {paths} {
    set cells {}
    foreach path $paths {
        set channel [open [input_file $path Liberty]]
        set cell ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                dict set cells $cell 0
            } elseif {$cell ne "" && [regexp {^\s*(ff|latch|ff_bank|latch_bank)\s*\(} $line]} {
                dict set cells $cell 1
            }
        }
        close $channel
    }
    return $cells
}

# Name the unit of a module as synthesis names its copies (m__hash, m$1, m$v1)
proc unit_of {module} {
    regsub {\$v?[0-9]+$} $module {} module
    regsub {__[0-9a-f]+$} $module {} module
    return $module
}

# List the modules that the sources place below a module, black boxes left closed
proc placed_modules {sources module blackboxes} {
    set placed [list $module]
    if {$module in $blackboxes} {
        return {}
    }
    dict for {name text} $sources {
        if {$name ne $module && [regexp "\\m$name\\s*(#|\\w+\\s*\\()" [dict get $sources $module]]} {
            foreach below [placed_modules $sources $name $blackboxes] {
                if {$below ni $placed} {
                    lappend placed $below
                }
            }
        }
    }
    return $placed
}

# Count instances of every module below the top
proc count_instances {netlist module copies} {
    upvar instances instances
    dict incr instances $module $copies
    dict for {type count} [dict get $netlist $module] {
        if {[dict exists $netlist $type]} {
            count_instances $netlist $type [expr {$copies * $count}]
        }
    }
}

if {[lindex $argv 0] ne "table"} {
    # Keep every module with its borders by wrapping read_rtl, then run the
    # real synthesis script unchanged. Borders stay closed (no -across),
    # because across them a module without registers (tpg_phase_select)
    # dissolved into its parent.
    rename read_rtl read_rtl_flat
    proc read_rtl {args} {
        set_keep_hierarchy -all
        read_rtl_flat {*}$args
    }
    source [file join [file dirname [info script]] synth.tcl]
} else {
    set top $::env(UNITS_TOP)
    set blackboxes $::env(UNITS_BLACKBOX)
    set output $::env(UNITS_OUT)
    source $::env(UNITS_KIT)

    # Read the kit's cells and macros
    set cells [liberty_cells $kit(slow_libs)]
    set macros [liberty_cells [concat $kit(slow_macro_libs) $::env(UNITS_EXTRA_LIBS)]]
    puts "unit_area: $top: [dict size $cells] standard cells and [dict size $macros] macros in the kit"

    # Read the modules of the sources, one to a file, with the macros of the
    # design files in place of their defaults
    set defines {}
    foreach define [expr {[info exists ::env(UNITS_DEFINES)] ? $::env(UNITS_DEFINES) : {}}] {
        lassign [split $define =] name value
        dict set defines $name $value
    }
    set sources {}
    foreach path $::env(UNITS_FILES) {
        set channel [open [input_file $path source]]
        set text [read $channel]
        close $channel
        set text_macros $defines
        foreach {-> name value} [regexp -all -inline -line {^\s*`define\s+(\w+)\s+(\S+)\s*$} $text] {
            if {![dict exists $text_macros $name]} {
                dict set text_macros $name $value
            }
        }
        dict for {name value} $text_macros {
            set text [string map [list `$name $value] $text]
        }
        foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
            dict set sources $name $text
        }
    }

    # Read the report and netlist and check them against each other
    set report [report_modules $::env(UNITS_REPORT)]
    set netlist [netlist_modules $::env(UNITS_NETLIST)]
    puts "unit_area: $top: [dict size $netlist] modules in $::env(UNITS_NETLIST)"
    if {![dict exists $netlist $top]} {
        fail "$::env(UNITS_NETLIST) has no module $top"
    }
    if {![dict exists $report "design hierarchy"]} {
        fail "$::env(UNITS_REPORT) has no section for the whole design"
    }
    dict for {module types} $netlist {
        if {![dict exists $report $module]} {
            fail "$::env(UNITS_REPORT) has no section for module $module"
        }
        set leaves 0
        dict for {type count} $types {
            if {[dict exists $netlist $type]} {
                set listed 0
                if {[dict exists $report $module submodules $type]} {
                    set listed [dict get $report $module submodules $type]
                }
                if {$listed != $count} {
                    fail "$module holds $count of $type in the netlist and $listed in the report"
                }
            } else {
                incr leaves $count
            }
        }
        if {$leaves != [dict get $report $module cells]} {
            fail "$module holds $leaves cells in the netlist and [dict get $report $module cells] in the report"
        }
    }
    dict for {module content} $report {
        if {$module ne "design hierarchy" && ![dict exists $netlist $module]} {
            fail "$::env(UNITS_REPORT) has module $module, which the netlist lacks"
        }
    }

    # Sum each unit over its copies and instances
    set instances {}
    count_instances $netlist $top 1
    set units {}
    set macro_count 0
    set macro_area 0.0
    set boxed_count 0
    set boxed_area 0.0
    set total_cells 0
    set total_area 0.0
    dict for {module copies} $instances {
        set unit [unit_of $module]
        if {![dict exists $sources $unit]} {
            fail "module $module is no module of the sources"
        }
        foreach field {instances cells area registers} {
            if {![dict exists $units $unit $field]} {
                dict set units $unit $field 0
            }
        }
        dict set units $unit instances [expr {[dict get $units $unit instances] + $copies}]
        dict for {master figures} [dict get $report $module masters] {
            lassign $figures count area
            set count [expr {$count * $copies}]
            set area [expr {$area * $copies}]
            if {[dict exists $cells $master]} {
                dict set units $unit cells [expr {[dict get $units $unit cells] + $count}]
                dict set units $unit area [expr {[dict get $units $unit area] + $area}]
                if {[dict get $cells $master]} {
                    dict set units $unit registers [expr {[dict get $units $unit registers] + $count}]
                }
                incr total_cells $count
                set total_area [expr {$total_area + $area}]
            } elseif {$master in $blackboxes} {
                incr boxed_count $count
                set boxed_area [expr {$boxed_area + $area}]
            } elseif {[dict exists $macros $master]} {
                incr macro_count $count
                set macro_area [expr {$macro_area + $area}]
            } else {
                fail "$module uses $master, which is neither a cell, a macro nor a black box"
            }
        }
    }

    # Check the sums against the report's whole design
    if {$total_cells == 0} {
        fail "$top holds no standard cells"
    }
    set whole [dict get $report "design hierarchy"]
    set sum_cells [expr {$total_cells + $macro_count + $boxed_count}]
    set sum_area [expr {$total_area + $macro_area + $boxed_area}]
    if {$sum_cells != [dict get $whole cells] || ![near $sum_area [dict get $whole area] $sum_cells]} {
        fail "units sum to $sum_cells cells and $sum_area um2, the report to [dict get $whole cells] and [dict get $whole area]"
    }

    # Fail where a module that the sources place outside the black boxes has
    # no cells of its own, so that its parent would hold them
    foreach name [placed_modules $sources $top $blackboxes] {
        if {![dict exists $units $name]} {
            fail "module $name of the sources has no cells of its own in the netlist"
        }
    }

    # Take the flat synthesis of the same sources for comparison
    set flat [report_modules $::env(UNITS_FLAT_REPORT)]
    if {[dict keys $flat] ne [list $top]} {
        fail "$::env(UNITS_FLAT_REPORT) is not a flat report of $top"
    }
    set flat_cells 0
    set flat_area 0.0
    set flat_registers 0
    dict for {master figures} [dict get $flat $top masters] {
        lassign $figures count area
        if {[dict exists $cells $master]} {
            incr flat_cells $count
            set flat_area [expr {$flat_area + $area}]
            incr flat_registers [expr {[dict get $cells $master] * $count}]
        } elseif {$master ni $blackboxes && ![dict exists $macros $master]} {
            fail "flat $top uses $master, which is neither a cell, a macro nor a black box"
        }
    }

    # Write the table, largest unit first
    set rows {}
    set total_registers 0
    dict for {unit figures} $units {
        lappend rows [list $unit {*}[lmap field {instances cells area registers} { dict get $figures $field }]]
        incr total_registers [dict get $figures registers]
    }
    set file [open $output.part w]
    puts $file "unit\tinstances\tcells\tarea_um2\tregisters\tshare_pct"
    foreach row [lsort -real -decreasing -index 3 $rows] {
        lassign $row unit count cell_count area registers
        puts $file [format "%s\t%d\t%d\t%.1f\t%d\t%.1f" $unit $count $cell_count $area $registers \
                        [expr {100.0 * $area / $total_area}]]
    }
    puts $file [format "total\t-\t%d\t%.1f\t%d\t100.0" $total_cells $total_area $total_registers]
    puts $file [format "flat\t-\t%d\t%.1f\t%d\t-" $flat_cells $flat_area $flat_registers]
    close $file
    file rename -force $output.part $output
    puts [format "unit_area: %s: %d units, %d cells, %.1f um2 of standard cells, %d registers" \
              $top [dict size $units] $total_cells $total_area $total_registers]
    puts [format "unit_area: %s: flat synthesis %d cells, %.1f um2, %d registers; kept hierarchy %+d cells, %+.1f um2" \
              $top $flat_cells $flat_area $flat_registers [expr {$total_cells - $flat_cells}] \
              [expr {$total_area - $flat_area}]]
    puts [format "unit_area: %s: %d macros, %.1f um2, not counted" $top $macro_count $macro_area]
    puts "unit_area: wrote $output"
}
